Design review
=============

The cases were read against the plan and the requirements alone, each worked
step by step through the plan as it stood. Every case below failed there and is
fixed in the specification. A covering run is a testbench run (a line of
``tb/runs.txt``, run by ``make bench``), the bank-pipeline model
(``make model``), the reserved-track report of each level or a check of the
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Samples at one point update one FP32 address every four cycles. With the
       sum written to its entry only in cycle 7, the next update's select in
       that cycle found the tag without a sum, took the stale SRAM word and
       lost the earlier product.
     - serious
     - The adder's last stage loads the entry at the end of cycle 6, and only
       the SRAM write follows later.
     - ``make model`` (variant late_load), ``test=workload`` and
       ``test=pass_boundaries`` (long same-corner runs, exact compare)
   * - R2
     - Four FP32 weights fill the 128-bit queue word and leave no room for
       corner indices, valid bits or fractions.
     - serious
     - A fixed-point record of four exact 25-bit weights, two 5-bit signed
       indices and four valid bits, with the fractions recovered from the
       weights and the weights converted to FP32 without rounding.
     - ``test=stalls`` (cases ``frac0``, ``frac1``), ``test=grid_ahead``
       (``frac2``) and ``test=reset_core`` (``frac3``), which together use every
       fraction code as ``fx`` and as ``fy`` with both align settings,
       ``test=coords``
   * - R3
     - A 128-sample pass lasts exactly one 512-cycle drain and the drain waits
       for the update flush, so passes start at 0, 512 and 1031 and the rate
       stays below four updates a cycle.
     - serious
     - Jobs of up to 256 samples with the offsets in two memories of 128
       words. Passes of 131 samples or more sustain the rate, and the
       specification gives the rate of shorter passes and jobs.
     - ``test=workload`` (FIGURE ``channel_updates_per_cycle`` at least 4.0)
   * - R4
     - In a one-sample job of two passes, pass 1's update of a position and
       lane matched pass 0's live entry and added pass 0's sum into the clean
       half, so the sum drained twice.
     - serious
     - The tag holds the tile half, the word address and the lane.
     - ``make model`` (variant tag_without_half), ``test=pass_boundaries`` (one
       sample in two passes, and 256 samples whose last and first share
       corners)
   * - R5
     - Nothing cleared the accumulating memories. After power-up a one-sample
       job drained 252 positions of undefined content, and a second job added
       onto an earlier job's offsets.
     - serious
     - Every drained word is written to zero, and after each core reset a
       sweep of 128 cycles clears every gradient and offset SRAM while the
       ready outputs stay low.
     - every testbench run (the macro model starts with unknown contents),
       sign-off gatesim (random and all-ones starts), ``test=reset_core``
   * - R6
     - The configuration was read live. New settings written at sample 50
       changed the coordinate scale in mid-pass, and a smaller sample count
       hung the pass.
     - serious
     - The core copies the settings on the synchronized START as a qualified
       crossing, so a write during a job applies to the next job.
     - ``test=apb_config_start``, sign-off crossings
   * - R7
     - A reset of one domain alone created or lost a start. An APB reset
       returned the start toggle to 0 and the core saw an edge, and a core
       reset created a start on release or lost a START written during it.
     - serious
     - Each reset is synchronized into the other domain, the receiver reloads
       its edge references while the other side is in reset, a START during a
       core reset or its sweep gets PSLVERR and a job cut by a core reset sets
       ``ABORTED``.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``,
       ``test=reset_crossing``
   * - R8
     - No power strap fits between the reserved tracks. At a 64 nm pitch with
       72 nm spacing for wide wires, the gaps of every fifth M6 and every
       fourth M7 track take only minimum-width wires, which would cost a large
       share of the drop budget.
     - serious
     - Wide straps only on M5 in a slice and on M8 and M9 at the top. M6 and
       M7 carry via landings and minimum-width wires off the reserved tracks.
     - reserved-track report at both levels, sign-off ir at both levels
   * - R9
     - With three drain reads in flight when ``drain_ready`` falls, a two-entry
       skid buffer overflows and loses words that were already cleared.
     - serious
     - Drain reads are issued only while a slot of the buffer in the band (four
       entries and the output register) is free for their data.
     - ``test=stalls`` (random ``drain_ready`` stalls, in consecutive cycles
       too), ``test=hold_outputs``
   * - R10
     - With the read in cycle 2 and the write in cycle 7, an entry is needed
       only from cycle 3 to cycle 8, so six of the planned eight entries are
       used.
     - minor
     - The depth is set to 6, so the write is presented in cycle 7 and each of
       the six entries is needed. Each entry above 6 would move the write one
       cycle later.
     - ``make model`` at depth 6 (variant short_depth fails with five
       entries)
   * - R11
     - The relation between the streams was unstated. A whole batch of grid
       beats sent first fills the 64-record queue, and holding ``drain_ready``
       until the offsets arrive deadlocks a job of three passes.
     - minor
     - The interface specification states that grid records may lead by 64
       records and that the two output streams progress independently.
     - ``test=grid_ahead``, ``test=hold_outputs`` (each output stream held
       while the other drains)
   * - A
     - A drain read and the clear of the same SRAM word in one cycle. A
       two-port SRAM gives no result for such a collision.
     - serious
     - The clear is written one cycle after the read, from a registered
       address. The macro model returns X on bits read while they are
       written, so a collision fails the exact compare.
     - ``make model``, ``test=workload``, ``test=stalls``, and the sign-off
       fault ``tests/faults/clear_same_cycle.patch``, which the bench catches
   * - B
     - A START for the next job arrives while the previous job still uses its
       settings (its second offset memory draining), and could change its
       sample count or scale.
     - serious
     - The START waits in the APB launch register until the front end has
       taken every grid record of the running job, and a second START
       meanwhile gets PSLVERR. Each job's sample index, align setting and pass
       flags travel with its records.
     - ``test=apb_config_start``, and the sign-off fault
       ``tests/faults/start_taken_at_once.patch``, which the bench catches
   * - C
     - A reset of one domain alone starts a job or counts a done that nobody
       requested. With the start toggle at 1, a core reset returns the core's
       start reference to 0, or an APB reset that falls just before a ``pclk``
       edge clears the toggle, whose path to the core can be a core cycle
       faster than the reset flag's. The acknowledge, the done count and busy
       cross the other way in the same manner. On the RTL as frozen the first
       two passed, since the references are reloaded during either reset and
       each event is taken behind its flag. A ``core_ready`` one core period
       late let the APB side see busy fall before the reset, so a job cut by a
       core reset 15 to 41 cycles after its START left ``ABORTED`` clear.
     - serious
     - The synchronized APB reset now falls one APB cycle ahead of the
       toggle's clear, and a START fired at that edge is held two core cycles
       behind the flag. ``ABORTED`` no longer depends on busy (F2). The
       specification gives the order of every event against its flag.
     - ``test=reset_crossing`` (a reset of one domain after each job, falling
       50 to 300 ps before an edge, then 300 cycles with no START), and
       the two ``+sync_late`` runs of ``tb/run.sh``, which delay the flags or
       the events by one core period
   * - D
     - ``rst_n`` falling shortly before a ``clk`` edge cleared
       ``gsb_rst_sync`` at once, so ``grid_ready`` and the other gated outputs
       fell between edges and every synchronously reset register saw its reset
       change inside its setup and hold window. The pin is constrained as
       asynchronous, so static timing did not see it. ``presetn`` did the same
       to ``apb_pready``.
     - serious
     - ``gsb_rst_sync`` samples both edges of its pin with two flip-flops
       without a clear, and the registers and the port gating take that
       output. The reset reaches the logic two or three edges after the pin
       falls, which the minimum reset length counts. Test mode still passes
       the pin straight through.
     - every testbench run (no handshake output may change between edges of
       its own clock), ``test=reset_crossing`` (resets 50 ps before an edge)
   * - F1
     - A START whose setup phase ends at the last APB edge before the core
       reset is seen gets no PSLVERR and completes at the edge where the reset
       is seen. The plan gave the abort decision and that START no order, so
       ``HELD`` could be left set with no acknowledge to come. The RTL cleared
       it one edge later, with ``ABORTED``.
     - serious
     - At every APB edge where the core is seen in reset, ``HELD`` is cleared
       and ``ABORTED`` is set if ``HELD`` was set, a job was open or a START
       completes at that edge. Such a START does not flip the toggle. The plan
       lists every same-edge priority.
     - ``test=reset_crossing`` (START setup phases ending in each APB cycle
       from two before to four after the reset is seen, at three reset
       phases, each with the exactly-one check) and its ``sync_late`` runs
   * - F2
     - A job taken eight core cycles before a core reset, with ``core_ready``
       one core period late. The acknowledge cleared ``HELD`` before the
       reset was seen, and busy was high for less than an APB period, so the
       abort decision, which sampled busy, could miss the job.
     - serious
     - The core counts taken and finished jobs in Gray code, and the APB side
       takes ``HELD``, ``DONE_COUNT`` and an open-job flag from one sample of
       both counts. ``ABORTED`` is set from ``HELD`` and that flag, never from
       busy. Every accepted START ends in exactly one of a ``DONE_COUNT`` step
       or ``ABORTED``.
     - ``test=reset_crossing`` (core resets 3 to 10 cycles after
       ``grid_ready`` rises, at eight ``clk`` phases of the START) and its
       ``sync_late`` runs
   * - F3
     - A job ending 9 to 16 core cycles before a core reset was counted in
       ``DONE_COUNT`` and also set ``ABORTED``, or neither, because the count
       and the abort decision used different samples. A job whose offsets had
       ended but whose gradient drain was cut was counted as done.
     - serious
     - As F2, and a job is done only when its last offset word and the last
       beat of its last gradient tile have both been accepted. The interface
       gives the window in which either outcome may occur.
     - ``test=reset_crossing`` (core resets reaching the core 9 to 16 cycles
       after a job ends, at two START phases) and its two ``sync_late`` runs,
       which put the flag or the counts first
   * - F4
     - At power-up with the clock starting late, the synchronizer flops are
       random, so the gated outputs are unknown while ``rst_n`` is low and
       the clock is stopped, and a reset that ends before the clock starts
       leaves the core unreset.
     - serious
     - Assertion stays synchronous, since an asynchronous clear would move the
       outputs between clock edges (D). The specification states the
       power-up contract: each pin is held low for 40 ns from the first edge
       of its clock, and the neighbours ignore the ports until the second
       edge, or the third for the last outputs.
     - ``scripts/xcheck_reset.sh`` (no control output unknown after reset
       from an all-X start), every testbench run (both resets low while the
       clocks start)
   * - F5
     - A reset of one domain with the other domain's clock stopped. With
       ``clk`` stopped through an APB reset the core misses the flag and later
       takes the cleared toggle as a START, and with ``pclk`` stopped through
       a core reset ``HELD`` stays set.
     - serious
     - Both clocks must run from the fall of either reset pin until
       ``apb_pready`` has risen and ``STATUS.CORE_RESET`` reads 0.
     - none, a condition on the neighbours, which every testbench run meets
   * - F6
     - The port table described both resets as asserted asynchronously.
     - minor
     - The rows say that both edges are synchronized to the pin's clock.
     - none
   * - G1
     - The Gray done count steps at two core edges in a row when the last
       transfers of two jobs are taken back to back. With the core-to-APB
       paths bounded to one core period, a sample could take the second
       step's bit without the first's and read 010 between 001 and 011, which
       decodes to 3, so ``DONE_COUNT`` stepped by 3 and then by 127.
     - minor
     - The core-to-APB paths are bounded to 588 ps in ``func``, so a bit of one
       step arrives before a bit of the next can change and a sample holds at
       most one step in flight. The plan gives the reason with the bound.
     - sign-off timing of the 588 ps ``core_clk`` to ``apb_clk`` bound on the
       rebuilt top
   * - G2
     - At power-up with ``presetn`` low from 0 to 40 ns and ``rst_n`` low from
       40 to 80 ns, the APB side left reset while the core was still unreset
       and ``core_ready`` random. ``jobs_open`` and the references have no
       reset and follow the random counts, so a false ``ABORTED`` and a
       non-zero ``DONE_COUNT`` could appear.
     - minor
     - At power-up ``rst_n`` must be low, with ``clk`` running, from at least
       20 ns before ``presetn`` rises, so the core's reset reaches the APB side
       before its release edge and is absorbed. The rule is placed on the pins
       because no read of ``STATUS`` shows whether the core has been reset yet.
     - none, a condition on the neighbours, which every testbench run meets
       (both resets fall at the start and ``presetn`` rises about 61 ns later)
   * - G3
     - Every accepted START was said to end in exactly one of a ``DONE_COUNT``
       step or ``ABORTED``. A job that ends in an APB reset is not counted, a
       START completing at ``pclk`` edge 2 after ``presetn`` falls (or at
       edge 1, when the core does not take it) is dropped with ``ABORTED``
       held in reset, and what a core reset inside an APB reset leaves in
       ``jobs_open`` was unstated.
     - minor
     - The claim is limited to STARTs with no APB reset before their outcome,
       and the plan lists the exceptions as the RTL behaves. A dropped START
       gives neither outcome. ``jobs_open`` and the references follow the core
       through the APB reset, so a done step or core reset that leaves its
       last stage before the release edge is absorbed, and one at the release
       edge or later is counted or sets ``ABORTED``.
     - ``test=reset_apb`` (a held START dropped, no job counted that ended
       before ``presetn`` rose). The ``ABORTED`` rule inside an APB reset rests
       on the statement, since ``test=reset_both`` accepts either value.
   * - G4
     - The order of ``BUSY`` and ``DONE_COUNT`` was unstated. The core's busy
       falls one ``clk`` cycle after the done step, ``BUSY`` reads the delay
       register and ``DONE_COUNT`` adds the step one register later, so one
       read can show ``BUSY`` = 0 and ``HELD`` = 0 with the old
       ``DONE_COUNT``.
     - minor
     - The interface gives the edge at which each ``STATUS`` field changes,
       that ``ABORTED`` follows ``CORE_RESET`` by one edge, that ``BUSY``
       falls at most one edge before the step, and that a host polls
       ``DONE_COUNT`` rather than ``BUSY``. It also gives the clock contract as
       200 ns after a release, the reset lengths in edges, what a job held by
       its streams shows, and the count of aborted jobs.
     - none, the statement (the testbench allows 60 ns for every ``STATUS``
       field)
