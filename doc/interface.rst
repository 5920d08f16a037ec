Songyuan-GSB interface
======================

The engine has five streams in the core clock domain, an APB slave in its own
clock domain, the core reset and the scan ports. A job is configured and started
over APB. Its inputs arrive on the grid, output-gradient and tile-load streams,
and its results leave on the gradient drain and offset streams. The values on
the output streams are defined in the specification (sections Function, Number
formats and rounding, Front end and Offset partial) and are computed bit-exactly
by the reference model, ``model/gsb_model.py``. They depend only on the input
data, never on timing.

Streams
-------

Every stream is a valid/ready handshake on the rising edge of ``clk``. A beat
is transferred at an edge where valid and ready are both high. The engine's
outputs keep valid high and data stable from the cycle valid rises until the
beat is transferred. The engine takes an input beat only at an edge where valid
and ready are both high, and no ready output depends on a valid input. A ready
may fall in any cycle, so a source must not assume that it stays high. Every
input is registered at its pin, and every output comes from a register, gated
for the ready and valid outputs by the synchronized reset. ``drain_data`` and
``drain_last`` pass a multiplexer between the drain queue's slots, whose select
is also a register, and ``drain_last`` an AND with the queue's valid register, so
no output depends on an input in the same cycle. The ready and valid outputs are
known from the second ``clk`` edge with ``rst_n`` low, and the last outputs from
the third. ``drain_data`` and ``offs_data`` mean nothing while their valid is
low, and ``drain_last`` and ``offs_last`` are low then, except at edge 2 after
``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 8 54

   * - port
     - dir
     - width
     - edge
     - function
   * - ``grid_valid``
     - in
     - 1
     - west
     - grid beat present
   * - ``grid_ready``
     - out
     - 1
     - west
     - grid beat taken at this edge if valid
   * - ``grid_data``
     - in
     - 64
     - west
     - ``{y, x}``, FP32 each
   * - ``ograd_valid``
     - in
     - 1
     - west
     - output-gradient beat present
   * - ``ograd_ready``
     - out
     - 1
     - west
     - output-gradient beat taken
   * - ``ograd_data``
     - in
     - 64
     - west
     - four BF16 lanes
   * - ``act_valid``
     - in
     - 1
     - north
     - activation beat present
   * - ``act_ready``
     - out
     - 1
     - north
     - activation beat taken
   * - ``act_data``
     - in
     - 256
     - north
     - one position of sixteen BF16 channels
   * - ``drain_valid``
     - out
     - 1
     - south
     - gradient beat present
   * - ``drain_ready``
     - in
     - 1
     - south
     - gradient beat taken
   * - ``drain_data``
     - out
     - 256
     - south
     - eight FP32 channels of one position
   * - ``drain_last``
     - out
     - 1
     - south
     - beat 511 of a pass
   * - ``offs_valid``
     - out
     - 1
     - south
     - offset word present
   * - ``offs_ready``
     - in
     - 1
     - south
     - offset word taken
   * - ``offs_data``
     - out
     - 64
     - south
     - ``{gy, gx}``, FP32 each
   * - ``offs_last``
     - out
     - 1
     - south
     - last sample of a job

Clock, reset, APB and test ports
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 12 50

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - northeast corner
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, both edges synchronized to ``clk``
   * - ``pclk``
     - in
     - 1
     - west
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - west
     - APB reset, active low, both edges synchronized to ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - west
     - byte address
   * - ``apb_psel``
     - in
     - 1
     - west
     - select
   * - ``apb_penable``
     - in
     - 1
     - west
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - west
     - write when high
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - read data
   * - ``apb_pready``
     - out
     - 1
     - west
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - transfer refused
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - east
     - resets taken straight from the pins
   * - ``scan_in``
     - in
     - 80
     - east
     - chains 0 to 79
   * - ``scan_out``
     - out
     - 80
     - east
     - chains 0 to 79

In the functional mode ``scan_en`` and ``test_mode`` are low. Chains 0 to 15
belong to the top, and chains 16+16s to 31+16s pass through slice ``s``.

Port budgets
------------

A budget applies to an interface's signals in both directions, as input or
output delay from the mean clock arrival at the registers. The budgets are the
same in the ``func`` and ``shift`` modes except on the scan ports. Chain 15
holds the APB domain's flops, so ``scan_in[15]`` and ``scan_out[15]`` are timed
against ``pclk`` and the other scan pins against ``clk``. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - edge
     - budget
   * - grid, output gradient
     - west
     - 520 ps
   * - tile load
     - north
     - 590 ps
   * - gradient drain, offset out
     - south
     - 470 ps
   * - APB
     - west
     - 4.5 ns
   * - ``rst_n``, ``presetn``
     - west
     - asynchronous
   * - ``scan_in``, ``scan_out``
     - east
     - 118 ps in ``func``, 4.5 ns in ``shift``
   * - ``scan_en``, ``test_mode``
     - east
     - constant in each mode

Slice ports
-----------

``gsb_slice`` is hardened once and placed four times. Its inputs are registered
on entry and its outputs come from registers. The update, drain and offset pins
and the clock (at the middle) are on its south edge and the activation pins on
its north edge. The update port has no handshake because the slice never stalls.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, registered
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - the slice's chains
   * - ``upd_valid``
     - in
     - 1
     - update beat present
   * - ``upd_beat``
     - in
     - 2
     - beat ``b`` of the sample, the slice's channel 4s+b
   * - ``upd_half``
     - in
     - 1
     - tile half, the parity of the global pass counter
   * - ``upd_rec``
     - in
     - 126
     - record bits 125:0, held for the sample's four beats
   * - ``upd_grad``
     - in
     - 16
     - BF16 gradient of the slice's lane
   * - ``act_valid``
     - in
     - 1
     - activation write
   * - ``act_addr``
     - in
     - 9
     - ``{half, position[7:0]}``
   * - ``act_data``
     - in
     - 64
     - four BF16 channels, channel 4s+b in bits 16b+15:16b
   * - ``drain_rd``
     - in
     - 1
     - drain read, with clear one cycle after the read
   * - ``drain_half``
     - in
     - 1
     - half to read
   * - ``drain_addr``
     - in
     - 9
     - ``{position[7:0], j}``
   * - ``drain_data``
     - out
     - 64
     - word ``j``, channels 4s+2j+1 and 4s+2j in bits 63:32 and 31:0
   * - ``drain_dvalid``
     - out
     - 1
     - exactly ``DRAIN_LAT`` = 3 cycles after ``drain_rd``
   * - ``offs_valid``
     - out
     - 1
     - partial offset gradient of one sample, ``OFFS_LAT`` = 27 cycles after
       beat 0 of the sample is at the pins
   * - ``offs_data``
     - out
     - 64
     - ``{gy_s, gx_s}``

Registers
---------

The APB slave has a 12-bit byte address and 32-bit data and completes every
transfer with zero wait states, so ``apb_pready`` is high outside reset. The
address is decoded in full, so only the four offsets below are mapped. A read
of an unmapped address returns 0 and a write to it is ignored, both without
error. A read returns the register's value at the end of its setup phase, and
``apb_prdata`` is 0 during writes. A write takes effect at the edge that ends its
access phase. A START is judged at the end of its setup phase on ``HELD`` and
``CORE_RESET``, and the refusal is signalled with ``apb_pslverr`` in the access
phase. No other transfer gets PSLVERR.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 16 48

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4753_4201
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_0000
     - settings of the next START
   * - 0x008
     - ``CTRL``
     - WO, reads 0
     - 0x0000_0000
     - START
   * - 0x00C
     - ``STATUS``
     - RO, bit 2 W1C
     - see fields
     - job and reset status

.. list-table:: ``CONFIG`` fields
   :header-rows: 1
   :widths: 12 22 10 56

   * - bits
     - field
     - reset
     - meaning
   * - 7:0
     - ``SAMPLES_M1``
     - 0
     - samples of the job minus one (1 to 256 samples)
   * - 11:8
     - ``PASSES_M1``
     - 0
     - passes of the job minus one (1 to 16 passes)
   * - 16
     - ``ALIGN_CORNERS``
     - 0
     - align-corners setting of the coordinate transform
   * - others
     - zero
     - 0
     - read 0, writes ignored

.. list-table:: ``CTRL`` fields
   :header-rows: 1
   :widths: 12 22 10 56

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``START``
     - 0
     - writing 1 requests a job with the value ``CONFIG`` holds at that write
   * - others
     - zero
     - 0
     - ignored

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 12 22 10 56

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``HELD``
     - 0
     - a START waits in the launch register to be taken by the core
   * - 1
     - ``BUSY``
     - 0
     - the core has a job or an output pending (synchronized)
   * - 2
     - ``ABORTED``
     - 0
     - sticky, a core reset ended an accepted START that had not been counted
       in ``DONE_COUNT``, write 1 to clear
   * - 3
     - ``CORE_RESET``
     - follows the core
     - the core is in reset (synchronized)
   * - 15:8
     - ``DONE_COUNT``
     - 0
     - jobs whose last offset word and last gradient beat were both accepted,
       modulo 256
   * - others
     - zero
     - 0
     - read 0

A START copies ``CONFIG`` into the launch register and flips a toggle to the
core. ``HELD`` is high from the cycle after the START until the core's
acknowledge has returned, which takes at least four APB cycles even when the
core is idle. The core takes a START when it has no job, or when its front end
has taken every grid beat of the running job, and then copies the launch
register into its own job registers. A job is done when its ``offs_last`` word
and the ``drain_last`` beat of its last pass have both been accepted. The done
count crosses in Gray code, so ``DONE_COUNT`` counts every job even when several
end within one APB cycle, and jobs end in START order. ``BUSY`` is high while
the core has a job, a queued record, a sample in flight, a drain or an offset
word still to deliver. ``CORE_RESET`` is high while the core is in reset or
sweeping.

Every START that is accepted without PSLVERR ends in exactly one of a
``DONE_COUNT`` step or ``ABORTED``, provided that no APB reset is asserted
before that outcome. The exceptions around an APB reset are given under
requests on one address or resource. The jobs that a core reset aborts are the
latest STARTs. Counted from a read at which no START was outstanding, their
number is the STARTs accepted since then less the ``DONE_COUNT`` steps since
then.

The fields follow the core through the registers below. Edges are ``pclk``
edges counted from the first one after the core's change, which reaches the
synchronizer within 588 ps, and the later edge applies when the synchronizer
resolves late. A read returns the fields as they stand before the edge that ends
its setup phase.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - field
     - changes at edge
     - path from the core
   * - ``CORE_RESET``
     - 2 or 3
     - ``core_ready`` synchronizer
   * - ``ABORTED`` set and ``HELD`` cleared by a core reset
     - 3 or 4
     - one register after ``CORE_RESET``
   * - ``BUSY``
     - 3 or 4
     - synchronizer and delay register shared with the job counts
   * - ``HELD`` cleared by the core's take, ``DONE_COUNT``
     - 4 or 5
     - one register after the delay register

The abort decision and ``CORE_RESET`` use the same synchronizer output, so a read
can show ``CORE_RESET`` = 1 while ``HELD`` and ``ABORTED`` still show the edge
before, and the next read shows the decision. The core's busy falls one ``clk``
cycle after the done step at the earliest, so at the end of the last job
``BUSY`` falls at most one edge before the ``DONE_COUNT`` step. One read can
then show ``BUSY`` = 0 and ``HELD`` = 0 with the count before the step, and the
next read shows the step, since every transfer takes two ``pclk`` cycles. A
host waits for a job by polling until ``DONE_COUNT`` has counted its START, and
``BUSY`` = 0 alone does not show that it has.

A job whose streams are not completed (a beat never sent, or ``drain_ready`` or
``offs_ready`` held low) never finishes, and the design has no time-out.
``BUSY`` stays 1 and ``DONE_COUNT`` does not step. The next START is taken once
the front end has every grid beat of the job, but that job cannot finish before
it. While the front end still lacks grid beats of the job, the next START stays
``HELD`` and a further START gets PSLVERR. Only a core reset ends such jobs, and it sets ``ABORTED``.

Starting a job
--------------

A testbench runs a job as follows.

1. Write ``CONFIG`` with the job's samples, passes and align setting.
2. Write ``CTRL`` with ``START`` = 1. The access completes without error
   unless ``STATUS.HELD`` or ``STATUS.CORE_RESET`` is set.
3. Send the job's streams: ``P`` activation tiles of 256 beats, ``n x P`` grid
   beats and ``4n x P`` output-gradient beats, in pass order.
4. Receive ``P`` gradient tiles of 512 beats and ``n`` offset words.
5. Wait for ``HELD`` = 0 before the next START. The next job's ``CONFIG`` may be
   written at any time after the previous START.
6. Read ``STATUS`` until ``DONE_COUNT`` has counted the job.

Stream formats
--------------

A position ``p`` (0 to 255) is ``16y + x``, row ``y = p[7:4]`` and column
``x = p[3:0]``, and tiles are sent in raster order of ``p``. A channel ``c`` of
a pass is channel ``16p + c`` of the job in pass ``p``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - stream
     - beat
     - order
   * - grid
     - ``grid_data[31:0]`` = x, ``grid_data[63:32]`` = y, FP32 normalized to
       [-1, 1]
     - every job, every pass, samples 0 to n-1
   * - ograd
     - beat ``b`` of a sample: ``ograd_data[16s+15:16s]`` = BF16 gradient of
       channel 4s+b
     - the grid order, four beats a sample (b = 0 to 3)
   * - act
     - ``act_data[64s+16b+15:64s+16b]`` = BF16 activation of channel 4s+b at
       position ``p``
     - one tile a pass, every pass of every job, positions 0 to 255
   * - drain
     - beat ``2p + j``: ``drain_data[64s+31:64s]`` = channel 4s+2j,
       ``drain_data[64s+63:64s+32]`` = channel 4s+2j+1, FP32 gradient at
       position ``p``
     - one tile a pass in pass order, beats 0 to 511, ``drain_last`` on 511
   * - offs
     - ``offs_data[31:0]`` = gx, ``offs_data[63:32]`` = gy, FP32 sums over every
       pass of the job
     - one word a sample after the job's last pass, samples 0 to n-1,
       ``offs_last`` on n-1

The grid coordinates of a sample are sent again in every pass, and each pass
uses the coordinates that come with it. Activation tiles are counted by pass
and do not depend on jobs, so a tile may be sent before the START of its job.

Relation between the streams
----------------------------

The streams are independent handshakes, and a testbench may drive each of them
with its own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - relation
     - rule
   * - grid ahead of ograd
     - Grid records may lead their output-gradient beats by the queue's 64
       records. Every accepted grid beat holds a queue entry until its sample
       starts, so ``grid_ready`` falls once 64 are waiting, and the ograd stream
       must not wait for more grid beats to be accepted.
   * - ograd ahead of grid
     - Output-gradient beats are taken whenever the FIFO of four or the pin
       register has room, whether or not their record or job exists yet, so up
       to five are accepted ahead of their record.
   * - grid and jobs
     - ``grid_ready`` stays low until a job has been taken, and falls after the
       last grid beat of a job until the next job is taken. Grid beats of the
       next job are accepted while the previous job still runs.
   * - act ahead of the job
     - The tile of pass ``k`` is accepted once its half is free, from five
       cycles after the last beat of pass k-2 has left dispatch, or at once after
       reset for passes 0 and 1.
   * - drain and offs
     - The two output streams never wait for each other, and a receiver must
       not make one wait for the other. An offset stream may finish before the
       last gradient tile of its job.
   * - drain and inputs
     - A stall on ``drain_ready`` delays the drain of pass ``k`` and so the
       start of pass k+2, which then stalls the input streams.
   * - offs and inputs
     - A stall on ``offs_ready`` stalls only the first pass of the next job,
       at the first sample whose offset memory is still draining.

Requests on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - START while ``HELD``
     - PSLVERR, ignored. The held job is unchanged.
   * - START while the core is in reset or sweeping
     - PSLVERR, ignored, when ``CORE_RESET`` is 1 at the end of the setup
       phase. A START accepted in the two to four APB cycles before the reset
       is seen, or completing at the edge where it is first seen, is dropped
       and ``ABORTED`` is set.
   * - a job ends close to a core reset
     - Exactly one of a ``DONE_COUNT`` step or ``ABORTED``. A job whose last
       output is accepted 32 ns or more before ``rst_n`` falls is counted, and
       one still open at the third ``clk`` edge after the fall is aborted.
       Between the two, either outcome may occur.
   * - START in a transfer that spans an APB reset
     - Judged after the reset ends, on the reset values, like any other START.
   * - START whose acknowledge has not returned when the APB reset is asserted
     - A START that the core has taken runs, and one that it has not taken is
       dropped. No second job is created. A core without a job takes a START
       within six core cycles of the transfer, so a START accepted at least 12
       core cycles before ``presetn`` falls on an idle core always runs, and one
       that completes at the edge where ``apb_pready`` falls never runs. A
       dropped START gives neither a ``DONE_COUNT`` step nor ``ABORTED``.
   * - START while a job runs
     - Held until the front end has taken every grid beat of the running job,
       then taken. The running job keeps its own settings.
   * - ``CONFIG`` write during a job or while ``HELD``
     - Changes only the settings of the next START. The held and running jobs
       keep the value copied at their START.
   * - ``ABORTED`` set and cleared in one APB cycle
     - The set wins.
   * - a job ends while the APB side is in reset
     - Not counted in ``DONE_COUNT``. A job is counted if its step falls at or
       after the edge where ``apb_pready`` rises (``pclk`` edge 3 after
       ``presetn`` rises, or 4), and not if it would fall earlier.
   * - a core reset cuts a job while the APB side is in reset
     - ``ABORTED`` stays 0, because the APB side follows the core through its
       own reset and is left with no open job. The job is reported aborted
       only if the decision falls at or after the edge where ``apb_pready``
       rises.
   * - two updates to one FP32 address in flight
     - Merged in the coalescing buffer. The word holds the sequential sum in
       sample order, with nothing lost.
   * - update of pass k+1 and an entry of pass k at one position and lane
     - Never merged, since the tag carries the tile half.
   * - drain read and clear of one word
     - The clear is written one cycle after the read from a registered address,
       never in the same cycle. The read returns the accumulated value and the
       word holds +0 afterwards.
   * - drain of pass k and updates of pass k+1
     - Different halves, so they never share an SRAM.
   * - first update of pass k+2 and the drain of pass k
     - The pass waits until the half is drained and cleared.
   * - offset read-modify-write of sample i in consecutive passes
     - For a job of fewer than 32 samples the next pass waits until the
       previous pass's offset writes have landed. With 32 samples or more the
       two are at least 128 cycles apart. The sum is taken in pass order.
   * - offset accumulation of the next job and the drain of the same memory
     - Sample ``i`` of the next job waits until offset SRAM ``i[7]`` has no
       drain pending or running.
   * - offset drain read and clear of one word
     - As for the gradient drain, the clear follows the read by one cycle.
   * - tile load into a half still in use
     - ``act_ready`` stays low until the last sample of the pass using that half
       has read it. The first write lands six cycles after that read.
   * - ``drain_ready`` low
     - ``drain_valid``, ``drain_data`` and ``drain_last`` are held. Reads stop
       while five beats are in flight or waiting, so no cleared word is lost.
   * - ``offs_ready`` low
     - ``offs_valid``, ``offs_data`` and ``offs_last`` are held. Reads stop
       while five words are in flight or waiting, so no cleared word is lost.
   * - APB read of ``STATUS`` while a field changes
     - The field reads its value before or after the change. The order between
       fields is given under registers.

Reset behaviour at the ports
----------------------------

No port accepts a transfer while the logic behind it is in reset, which for
this purpose starts at edge 3 below. ``rst_n`` and ``presetn`` must each be held
low for at least 40 ns counted from the first rising edge of the pin's own
clock at which it is low. ``rst_n`` is then low at 35 ``clk`` edges and
``presetn`` at four ``pclk`` edges, and either pin spans at least 34 ``clk``
edges and four ``pclk`` edges. Both clocks must run from the fall of either pin
until 200 ns after it rises (136 ``clk`` cycles and four ``pclk`` cycles).
Outside these windows either clock may stop, and the other domain goes on. In
the functional mode ``clk`` runs at 850 MHz and ``pclk`` at 100 MHz, the only
frequencies for which the crossings and the figures in edges are specified.
After power-up the resets may be asserted and released in any order and may
overlap in any way. Both edges of each pin pass through a
two-flop synchronizer of the pin's own clock, so every output below changes only
at a rising edge of its own clock. Edges are counted from the first rising edge
of the port's clock after the reset pin changes, and a synchronizer that
resolves late adds one.

At power-up nothing is known until the clocks run. ``grid_ready``,
``ograd_ready``, ``act_ready``, ``drain_valid``, ``offs_valid``,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are known, and low or 0,
from the second rising edge of their clock with the pin low, and
``drain_last`` and ``offs_last`` from the third. The neighbours must ignore
these ports until then. At power-up ``rst_n`` must also be low, with ``clk``
running, from at least 20 ns before ``presetn`` rises, and it may rise before or
after ``presetn``. The APB side then sees the core's own reset before the APB
registers leave reset, and ``ABORTED`` and ``DONE_COUNT`` read 0 afterwards.
Otherwise the core's random state can set ``ABORTED`` or step ``DONE_COUNT``,
and no read of ``STATUS`` can tell the host when the core has been reset.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - state
     - ports
   * - after ``rst_n`` falls
     - The core still runs at edges 1 and 2. ``grid_ready``, ``ograd_ready``,
       ``act_ready``, ``drain_valid`` and ``offs_valid`` fall at edge 2, and the
       registers take the reset at edge 3. A transfer at edge 1 or 2 is taken
       and then lost with the rest of the core's state.
   * - core in reset or sweeping
     - ``grid_ready``, ``ograd_ready`` and ``act_ready`` are low, and
       ``drain_valid`` and ``offs_valid`` are low.
   * - after ``rst_n`` rises
     - The synchronizer releases the core at edge 2 and the slices at edge 3.
       The sweep and its margin take 132 cycles, and ``ograd_ready`` and
       ``act_ready`` rise at edge 136, so the first beat can be taken at edge
       137. ``grid_ready`` rises once a job has been taken. ``STATUS.CORE_RESET``
       returns to 0 at the second or third ``pclk`` edge after the sweep ends.
   * - after ``presetn`` falls
     - The APB registers still run at ``pclk`` edges 1 and 2. ``apb_pready``
       falls and ``apb_prdata`` becomes 0 at edge 2, and the registers take the
       reset at edge 3. A transfer that completes at edge 1 or 2 takes effect
       before the reset. A START at edge 1 runs if the core takes it before it
       sees the reset, and a START at edge 2 never runs. A START that does not
       run sets no ``ABORTED``.
   * - APB in reset
     - ``apb_pready`` is low and ``apb_prdata`` is 0, so no transfer completes.
   * - after ``presetn`` rises
     - The synchronizer releases the APB side at ``pclk`` edge 2, and
       ``apb_pready`` rises at edge 3. A transfer begun during the reset waits
       in its access phase, is judged and read in the cycle after the release
       and completes at edge 4, like a transfer whose setup phase came then.
   * - core reset alone
     - All jobs, queued records, loaded tiles, drains and pending offsets are
       lost. A held START is dropped. ``ABORTED`` is set if a START was held,
       or a job taken by the core had not been counted in ``DONE_COUNT``, when
       the APB side sees the reset. ``DONE_COUNT`` keeps its value and counts
       no false done. No job starts until a START is accepted
       after the sweep.
   * - APB reset alone
     - The core goes on with its jobs and the streams are unaffected. The
       registers return to their reset values, no false START is created and
       ``DONE_COUNT`` counts no job that ended before the reset or during it. A
       job that the core took before the reset and that ends after it is
       counted, or sets ``ABORTED`` if a core reset cuts it after the release.
