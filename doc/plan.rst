Songyuan-GSB specification
==========================

Songyuan-GSB is the grid-sample backward engine of one compute cluster of a
training accelerator, built in ASAP7 for 850 MHz. It back-propagates bilinear
sampling over an input tile of 16 x 16 positions and sixteen channels. For each
sample it receives two FP32 normalized coordinates and the sixteen BF16
gradients of the sampled output, and it accumulates two results: the FP32
gradient of the input tile and the FP32 gradient of every sample's two
coordinates. It sustains four channel updates a cycle, which is one sample every
four cycles, including long runs of samples that hit the same corners.

The block has two levels. ``gsb_slice`` is a channel slice that is hardened
once and placed four times (``u_slice0`` to ``u_slice3``, west to east). Slice
``s`` owns channels 4s to 4s+3 of every pass. ``gsb_top`` holds the front end,
the weight queue, dispatch, the offset-gradient reduction, the tile load and
drain paths, pass sequencing, the APB registers and the four slices.

.. list-table::
   :header-rows: 1
   :widths: 18 8 54 20

   * - module
     - level
     - function
     - memories
   * - ``gsb_frontend``
     - top
     - grid intake, fixed-point coordinates, corner indices, weights, job
       sequencing on the input side
     -
   * - ``gsb_wqueue``
     - top
     - queue of 64 sample records
     - 2 x 64x64
   * - ``gsb_dispatch``
     - top
     - pairs each record with its four output-gradient beats and broadcasts
       them to the slices along the band
     -
   * - ``gsb_ctrl``
     - top
     - reset sweep, tile halves, drain requests and the dispatch rules
     -
   * - ``gsb_offset``
     - top
     - reduction of the slices' partial offset gradients, accumulation per
       sample, offset drain
     - 2 x 128x64
   * - ``gsb_drain``
     - top
     - gradient drain reads against credits, 256-bit drain stream
     -
   * - ``gsb_tileload``
     - top
     - writes the 256-bit activation stream into the slices
     -
   * - ``gsb_apb``, ``gsb_cdc``
     - top
     - APB registers, and the crossings between the APB and core clocks
     -
   * - ``gsb_scale``
     - slice
     - corner-to-bank routing and the four products of gradient and weight
     -
   * - ``gsb_bank`` (x4)
     - slice
     - coalescing buffer, FP32 read-modify-write, drain read with clear
     - 2 x 128x64 (ping, pong)
   * - ``gsb_actbank`` (x4)
     - slice
     - activation words of both tile halves
     - 1 x 128x64
   * - ``gsb_offgrad``
     - slice
     - partial offset gradient over the slice's four channels
     -

All 52 memories are two-port SRAMs of the kit (``fakeregfile_64x64`` and
``fakeregfile_128x64``) with separate read and write addresses and a 64-bit
write mask. They are instantiated only through ``gsb_sram_2p_64x64`` and
``gsb_sram_2p_128x64``, whose macro instance is ``u_mem``. The kit has no usable
simulation model for them, so the project keeps its own in ``rtl/model/``. Clock
gates (``gsb_clock_gate``), synchronizers (``gsb_sync``) and reset
synchronizers (``gsb_rst_sync``) are wrapped the same way. Shared constants are
in the package ``gsb_pkg``, and the names in capitals below are its
parameters.

A sample enters as one grid beat and four output-gradient beats. The front end
turns the coordinates into corner indices and four exact fixed-point weights and
queues the record. Dispatch pairs a record with its four gradient beats and
sends the record and one 16-bit gradient lane to every slice in the same cycle.
Each slice multiplies its channel's gradient by the four weights and adds the
products into four gradient banks, one per corner. In the same sample it reads
the four corners' activation words to form its share of the offset gradient,
which the top reduces over the slices and accumulates per sample. Finished
gradient tiles leave on a 256-bit stream and finished offset gradients on a
64-bit stream. The ports, registers and stream formats are specified in the
interface specification.

Function
--------

A job is a batch of ``n`` samples (1 to 256) taken against one input tile in
``P`` passes (1 to 16) of sixteen channels each. Pass ``p`` of a job covers the
job's channels 16p to 16p+15. In every pass the engine takes one activation
tile, the grid beats of all ``n`` samples and their ``4n`` output-gradient
beats, and returns one gradient tile of 512 beats. After the last pass it
returns ``n`` offset-gradient words. Grid coordinates are sent again for every
pass, and each pass uses the coordinates that came with it.

For a sample with corner indices ``(x0, y0)``, fractions ``fx`` and ``fy`` and
output gradient ``g[c]``, the engine computes::

    w00 = (1-fx)(1-fy)    w01 = fx(1-fy)    w10 = (1-fx)fy    w11 = fx fy

    dI[c][y0+dy][x0+dx] += g[c] * w(dy,dx)          for every valid corner

    gx += sx * sum_c g[c] * ((1-fy)(v01[c]-v00[c]) + fy(v11[c]-v10[c]))
    gy += sy * sum_c g[c] * ((1-fx)(v10[c]-v00[c]) + fx(v11[c]-v01[c]))

where ``v(dy,dx)[c]`` is the activation of channel ``c`` at that corner, zero
for an invalid corner, and ``sx = sy`` is the scale of the coordinate transform
(7.5 with align corners, 8 without). Every gradient word of a pass starts at +0
and is the sequential FP32 sum of its updates in sample order. The offset word of
a sample starts at +0 and is the sequential sum of its per-pass contributions in
pass order. The order of every other operation is fixed by the pipelines below,
so the results are bit-exact and independent of stream timing. The reference
model (``model/gsb_model.py``) computes the same values.

Number formats and rounding
---------------------------

FP32 is the IEEE binary32 layout. BF16 is the upper 16 bits of a binary32 value
(1 sign, 8 exponent and 7 fraction bits). The rules below hold for every adder
and multiplier of the design and of the model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - rule
   * - subnormal input
     - An input with exponent field 0 and a non-zero fraction is taken as zero
       of the same sign.
   * - rounding
     - The result is computed exactly, then rounded to 24 significant bits, to
       nearest with ties to even, with unbounded exponent range.
   * - underflow
     - A rounded result of magnitude below 2^-126 becomes zero of the same
       sign.
   * - overflow
     - A rounded result of magnitude 2^128 or more becomes infinity of the same
       sign.
   * - zero sums
     - x + (-x) = +0, (-0) + (-0) = -0 and (+0) + (-0) = +0.
   * - product sign
     - The XOR of the operand signs, also for a zero product.
   * - NaN
     - A NaN input, inf - inf and 0 x inf give the canonical NaN 0x7FC00000.
       Infinity plus a finite value is that infinity.
   * - subtraction
     - a - b is a + (-b), with the sign bit of b inverted.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - unit
     - result
     - latency
   * - ``gsb_fp_add``
     - FP32 a + b
     - ``ADD_LAT`` = 3
   * - ``gsb_fp_mul_gw``
     - BF16 g times the integer weight w (0 to 2^24) times 2^-24
     - ``MUL_GW_LAT`` = 2
   * - ``gsb_fp_mul_bb``
     - BF16 a times BF16 b, as FP32
     - ``MUL_BB_LAT`` = 1
   * - ``gsb_fp_mul_k``
     - FP32 a times the unsigned 16-bit integer k times 2^-shift
     - ``MUL_K_LAT`` = 2

Each unit rounds once. An input presented in cycle ``t`` gives its result in
cycle ``t + LAT``. The data registers of every stage have no reset and are
clock-gated by that stage's valid bit, and the valid bits reset synchronously.

Front end
---------

Each coordinate of the grid beat, FP32 in the normalized range [-1, 1], is
converted as follows (``x`` shown, ``y`` alike), where ``ac`` is the job's
align-corners setting.

1. The axis is out if ``x`` is NaN or infinite, or if ``|x| >= 2``.
2. Otherwise ``u = floor(x * 2^24)`` as a signed integer. The floor is toward
   minus infinity, so -2^-30 gives -1. A subnormal or zero ``x`` gives 0.
3. The coordinate with 12 fraction bits is
   ``p = floor((u + 2^24) * 15 / 2^13)`` for ``ac = 1`` and
   ``p = floor((u + 2^24) / 2^9) - 2048`` for ``ac = 0``.
4. ``x0 = p >> 12`` (arithmetic) and ``fx = p & 0xFFF``.
5. The axis is out if ``x0 < -1`` or ``x0 > 15``.

If either axis is out, ``x0``, ``fx``, ``y0`` and ``fy`` are stored as 0 and all
four corners are invalid. Otherwise corner ``(y, x)`` is valid when
``0 <= x <= 15`` and ``0 <= y <= 15``, with ``x1 = x0 + 1`` and
``y1 = y0 + 1``. The weights are integers in units of 2^-24, stored for invalid
corners too::

    w00 = (4096 - fx) * (4096 - fy)      corner (y0, x0)
    w01 = fx * (4096 - fy)               corner (y0, x1)
    w10 = (4096 - fx) * fy               corner (y1, x0)
    w11 = fx * fy                        corner (y1, x1)

The four weights add up to 2^24, so ``w00`` needs 25 bits. A slice recovers the
fractions exactly as ``fx = (w01 + w11) >> 12`` and
``fy = (w10 + w11) >> 12``.

The front end registers the grid beat at the pin and then runs four stages. The
first unpacks both coordinates, flushes subnormals and aligns them to units of
2^-24 with a sticky bit, the second takes the floor and adds the offset of the
align setting, the third scales to 12 fraction bits and checks the range and the
corners, and the fourth forms ``fx * fy`` with the single multiplier. The other
weights follow from it without a multiplier
(``w01 = 4096 fx - w11``, ``w10 = 4096 fy - w11`` and
``w00 = 4096 (4096 - fx - fy) + w11``), and the record is pushed into the queue
five cycles after its beat was taken.

The front end also sequences jobs on the input side. It holds the settings of
the current job, counts grid beats by pass and sample, and stamps each record
with its sample index and flags. When it has taken the last grid beat of the
current job, or has no job, it takes the next START from the APB crossing.
``grid_ready`` stays low while no job exists. Every beat taken at the pin
reserves a queue entry until dispatch pops its record, so at most 64 records lie
between the grid pin and dispatch.

Sample record
-------------

The record is 128 bits. Bits 63:0 are held in the first 64x64 SRAM of the queue
and bits 127:64 in the second. Bits 125:0 travel to the slices as ``upd_rec``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 24:0
     - ``w00``
     - weight of corner (y0, x0)
   * - 49:25
     - ``w01``
     - weight of corner (y0, x1)
   * - 74:50
     - ``w10``
     - weight of corner (y1, x0)
   * - 99:75
     - ``w11``
     - weight of corner (y1, x1)
   * - 104:100
     - ``x0``
     - corner column, 5-bit two's complement
   * - 109:105
     - ``y0``
     - corner row, 5-bit two's complement
   * - 113:110
     - valid
     - {v11, v10, v01, v00}
   * - 121:114
     - index
     - sample index within the job (0 to 255)
   * - 122
     - align
     - align-corners setting of the job
   * - 123
     - last sample
     - last sample of the pass
   * - 124
     - first pass
     - first pass of the job
   * - 125
     - last pass
     - last pass of the job
   * - 127:126
     - zero
     -

Weight queue
------------

``gsb_wqueue`` is a first-in first-out queue of ``QUEUE_DEPTH`` = 64 records
in two 64x64 SRAMs that share their addresses. The head record waits on the
macros' outputs, and registered copies of its index and flags feed the dispatch
rules. Because the record carries the job's sample index, align setting and pass
flags, a queued record needs nothing more from the front end, and a job that
starts while an earlier job's records are still queued cannot change them.

Dispatch and band
-----------------

Beat ``b`` (0 to 3) of a sample's output gradient carries channel 4s+b of the
pass in the lane of slice ``s``. ``gsb_dispatch`` registers the beat at the pin and collects beats in a FIFO of
``OGRAD_FIFO_DEPTH`` = 4. It starts a sample only when the head record and all
four beats are present and the rules in the section on jobs, passes and tiles
allow it. The four beats of a sample then leave on four consecutive cycles, so a
sample never has a gap, while gaps between samples are allowed.

The update port is the same in every slice and is driven in the same cycle to
all four: ``upd_valid``, ``upd_beat[1:0]``, ``upd_half`` (the tile half, the
parity of the global pass counter), ``upd_rec[125:0]`` (held for the four beats)
and ``upd_grad[15:0]`` (the slice's lane). From the dispatch output register to
the slice pins the port passes ``BAND_STAGES`` = 2 register stages placed along
the band. The record registers of the band load only on beat 0. A slice has no
handshake on the update port because it never stalls.

Scale
-----

In a slice, corner ``(y, x)`` belongs to bank ``{y[0], x[0]}``, so the four
corners of a sample always use four different banks and each bank receives at
most one update a cycle. ``gsb_scale`` routes corner ``j ^ {y0[0], x0[0]}`` to
bank ``j``, forms and registers the bank's word address, and forms ``g_b x w_k``
for the routed corner ``k`` with ``gsb_fp_mul_gw``. An invalid corner sends no
update.

Gradient bank
-------------

Each bank has two 128x64 SRAMs, ``u_ping`` for half 0 and ``u_pong`` for half
1. A word holds two channels of one position. The word address is
``{b[1], y[3:1], x[3:1]}`` and the lane is ``b[0]`` (lane 0 in bits 31:0,
lane 1 in bits 63:32), and the write mask selects the lane. The tag of an update
is ``{half, word address, lane}`` (9 bits), so an update of a new pass never
merges with an entry of the previous one.

The pipeline is counted from the cycle in which the slice's input register
captures the update (cycle 0). It is given here for ``D = COALESCE_DEPTH`` and
drawn for ``D = 6``, the depth of the package, in the next section.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - 0
     - update at the slice pins, captured by the input register
   * - 1
     - bank routing, product stage 1
   * - 2
     - word address registered and the SRAM read presented, product stage 2
   * - 3
     - SRAM data out, tag compared with every entry that holds a sum, newest
       matching sum or the SRAM lane selected
   * - 4 to 6
     - FP32 add, the sum loaded into the update's entry at the end of cycle 6
   * - 7 to D+1
     - entry holds tag and sum, masked SRAM write presented in cycle D+1
   * - D+2
     - last cycle of the entry

The entries are the pipeline slots of cycles 3 to D+2, exactly ``D`` of them. A
read presented in cycle ``t`` sees the writes presented in cycles up to
``t-1``. Every update reaches its entry at the end of cycle 6 and, at depth 6,
its bank in cycle 7, within the limit of eight cycles after it enters the slice.

The macro gives no result for a read and a write of one address in the same
cycle. The project's model of the macro returns X on exactly the bits that the
write mask enables and correct data on the rest, and the design never uses such
bits. In a bank this meeting happens only for two updates of one word ``D-1``
cycles apart. If they share the lane, the later one takes the sum from the
entry, and otherwise the X bits are in the lane that it does not use.

Coalescing pipeline at depth 6
------------------------------

Updates to one FP32 address are at least four cycles apart, because a slice
takes its four channels in turn and the four beats of a sample are consecutive.
Let update U enter in cycle 0 and a later update V of the same address enter
``d`` cycles later (``d >= 4``). V presents its SRAM read in U's cycle ``d+2``
and compares in U's cycle ``d+3``. With ``D = 6`` the table follows U and shows
which V each entry serves.

.. list-table::
   :header-rows: 1
   :widths: 8 32 12 48

   * - cycle
     - update U
     - entry
     - why the entry is needed
   * - 0
     - input register
     -
     -
   * - 1
     - routing, product stage 1
     -
     -
   * - 2
     - read presented, product stage 2
     -
     -
   * - 3
     - compare and select
     - 1 (tag)
     - U's tag is live from its compare. No V can match it (d >= 4).
   * - 4
     - add stage 1
     - 2 (tag)
     - Carries U's tag through the adder toward the write. No V can match it.
   * - 5
     - add stage 2
     - 3 (tag)
     - As entry 2.
   * - 6
     - add stage 3, sum loaded at the end of the cycle
     - 4 (tag)
     - As entry 2. The sum must be in place at the end of this cycle for V with
       d = 4.
   * - 7
     - holds tag and sum, SRAM write presented
     - 5
     - V with d = 4 read the SRAM in cycle 6, before U's write, and takes U's
       sum here.
   * - 8
     - holds tag and sum
     - 6
     - V with d = 5 read in cycle 7, the cycle of the write, and got X on the
       lane. It takes the sum here.
   * - 9
     - gone
     -
     - V with d >= 6 reads in cycle 8 or later and sees the write of cycle 7.

An entry is therefore needed from its compare until the first cycle in which a
later read sees its write, and each of the six cycles of that window holds one.
Entries 1 to 4 are never matched, and an assertion checks it. Only entries 5
and 6 hold a sum, and both could match only two updates of one address one
cycle apart, so at most one entry matches at a time. From depth 9 on two entries
can match, and the newest one is taken because it already contains the older
sum.

The depth sets the cycle of the write, which is ``D+1``. Depth 6 writes in cycle
7, the first cycle after the sum exists, and is the smallest depth this pipeline
can build, so the lower end of the accepted range (4 and 5) is not available.
Each entry above 6 delays the write by one cycle and keeps the sum one cycle
longer in the entries (depth 8 writes in cycle 9), adds one cycle to the update
flush before a drain (``UPDATE_FLUSH``) and adds one comparator to the select of
cycle 3. The legal range is 6 to 12. The slice came out above its estimate of
28,000 cells (42,073 cells at depth 8 and 41,191 at depth 6) and grows with the
depth, which makes 6 the depth of the accepted range nearest the estimate, and
``COALESCE_DEPTH`` is set to 6. The loop that must close in four cycles is the
same at every depth: select in cycle 3, add in cycles 4 to 6, entry loaded at
the end of cycle 6 and read by the select of the next update in its own cycle 3.

Because every sum is taken in arrival order, each FP32 address holds the
sequential sum in sample order, starting from the cleared +0.

Bank-pipeline model
-------------------

The coalescing loop is checked cycle by cycle in a Murphi model of one bank
(``model/bank_pipeline.m``, run with Rumur by ``make model``), at the depth that
``gsb_pkg`` sets. The model holds two words of one lane in two halves, the
smallest size at which updates collide, and every update adds one to its word
modulo 3, so a lost, doubled or stale update changes the sum. Each step is one
cycle in which the environment may send an update at least four cycles after the
last one to the same word, end the pass, or let the drain read. It has the
pipeline slots of the table above, the one bypass from the entries that hold a
sum, the reset sweep from unknown contents, the flush, the drains in pass order
with any stall between reads, and the clear one cycle after each read. A read
in the cycle of a write to its word returns an unknown value, and using one is an
error.

It checks that every select takes the sequential sum of the earlier updates to
its address, that no entry without its sum matches, that no unknown SRAM word is
selected, that a drain read returns the sequential sum and meets no write to its
word, that each SRAM sees at most one read and one write a cycle, and that every
finished pass drains. Four variants must each fail with the expected
counterexample, and these are the cases that the testbench repeats.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - variant
     - change
     - counterexample
   * - late_load
     - sum loaded at the end of cycle 7
     - an update four cycles behind selects the stale SRAM word
   * - short_depth
     - one entry fewer, write still in cycle D+1
     - an update D-1 cycles behind selects the unknown word of the collision
   * - tag_without_half
     - tag without the tile half
     - the first update of the next pass matches the last entry of the previous
       one
   * - early_drain
     - first drain read one cycle earlier
     - the drain reads a word in the cycle of its last write

The model leaves out the write mask and the other lane, bank routing, the
product stages and the other banks, the FP32 values (it counts updates), the top's
flush counter, drain credits and band registers (it uses the tightest bank-local
timing that the rules allow), a core reset in mid-traffic and the offset
accumulator. Only the depth of the package is run, and at depth 6 no two entries
hold a sum for one address at the same time.

Activation bank
---------------

An activation word holds the slice's four BF16 channels of one position, with
channel 4s+b in bits 16b+15:16b. A position lives in bank ``{y[0], x[0]}`` at
address ``{half, y[3:1], x[3:1]}``, so one 128x64 SRAM per bank holds both
halves. The tile load writes through ``act_valid``, ``act_addr[8:0]``
(``{half, position[7:0]}``) and ``act_data[63:0]``. In cycle 2 of beat 0 of a
sample each bank reads the word of its corner from half ``upd_half``, and the
word stays on the macro output until the next sample's read. An invalid corner
reads as +0. A read and a write of one address never meet, because the tile
load writes a half only after the last sample that uses it has read it (an
assertion checks it).

Offset partial
--------------

``gsb_offgrad`` forms the slice's partial offset gradient of a sample, every
operation following the rounding rules::

    p(k,b) = g_b x v(k,b)                                   gsb_fp_mul_bb
    G(k)   = (p(k,0) + p(k,1)) + (p(k,2) + p(k,3))           k = 00, 01, 10, 11
    d1 = G01 - G00    d2 = G11 - G10    d3 = G10 - G00    d4 = G11 - G01
    gx_s = (ax0 x d1) + (ax1 x d2)
    gy_s = (ay0 x d3) + (ay1 x d4)

The scale factors are ``ax0 = sx (4096 - fy) / 4096``, ``ax1 = sx fy / 4096``,
``ay0 = sy (4096 - fx) / 4096`` and ``ay1 = sy fx / 4096``. Each is exact in
FP32, so ``gsb_fp_mul_k`` forms a product such as ``ax0 x d1`` in one rounding
as ``d1`` times the integer ``15 (4096 - fy)`` times 2^-13 with align corners,
or ``4096 - fy`` times 2^-9 without. The schedule below counts from the cycle in
which beat 0 of the sample is at the slice pins.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - 3 to 6
     - one lane of each corner's activation word a cycle registered
   * - 4 to 7
     - the lanes into the four ``gsb_fp_mul_bb``, with the beat's gradient
   * - 6 and 8
     - ``p0 + p1`` and ``p2 + p3`` issued to the corner's adder
   * - 11
     - the final ``G(k)`` sum issued, ready in cycle 14
   * - 15 to 18
     - ``d1`` to ``d4`` issued to one shared adder
   * - 18 to 21
     - the four scale products issued to one ``gsb_fp_mul_k``
   * - 21 and 23
     - ``gx_s`` and ``gy_s`` issued to one adder
   * - 27
     - ``offs_valid`` with ``offs_data = {gy_s, gx_s}``

``OFFS_LAT`` = 27 is the same in every slice, and the top pairs the four
partials by order. Samples are at least four cycles apart, and every shared unit
takes at most four issues of a sample within four cycles. A corner adder takes
three issues, the first and the last five cycles apart, so a sample five cycles
behind the previous one would issue ``p0 + p1`` in the cycle of the previous
final add, and it is held one cycle on registered operands.

Top offset path
---------------

``gsb_offset`` registers the four partials and reduces them in a fixed tree,
``gx = (gx_0 + gx_1) + (gx_2 + gx_3)`` and ``gy`` alike, with three adders shared
between ``gx`` and ``gy`` on two consecutive cycles. Sample ``i`` of a job lives
in offset SRAM ``i[7]`` at address ``i[6:0]`` as the word ``{gy, gx}``. In each
pass the word is read five cycles after the partials arrive, ``gx`` and ``gy``
are added to it, and the two lanes are written ten and eleven cycles after the
partials arrive. A sample's offset write therefore lands
``L = BAND_STAGES + 2 + OFFS_LAT + 11`` = 42 cycles after it started in
dispatch, four cycles to the slice pins, ``OFFS_LAT`` in the slice and eleven in
the top. The sample's index and flags are pushed into a FIFO of
``OFFS_INFO_DEPTH`` = 16 when it leaves dispatch and popped on the way to the
read.

After the last pass of a job, SRAM 0 (samples 0 to min(n,128)-1) is drained
once sample min(n,128)-1 of the last pass has been written, and SRAM 1 (samples
128 to n-1) once sample n-1 has been written. The drain requests queue in the
order of those writes and one memory drains at a time, so words leave in sample
order, with ``offs_last`` on sample n-1. A drained word is read and written to
zero in the next cycle from a registered address. A read is issued only while
fewer than ``OFFS_CREDITS`` + 1 = 5 words are in flight or waiting (four buffer
entries and the output register), so a stall on ``offs_ready`` never loses a word
that has already been cleared. While ``offs_ready`` is high a memory of ``m``
words drains in ``m`` cycles.

Gradient drain
--------------

A pass drains its half in 512 beats, positions 0 to 255 in raster order and two
beats per position (word ``j`` = 0, then 1), in the beat format of the interface
specification. Each beat joins word ``j`` of the four slices.

``gsb_drain`` drives ``drain_rd``, ``drain_half`` and ``drain_addr[8:0]``
(``{position[7:0], j}``) from registers straight to the four slices. A slice
reads word ``j`` of position ``(pos[7:4], pos[3:0])`` from bank
``{pos[4], pos[0]}`` at address ``{j, pos[7:5], pos[3:1]}`` of the SRAM of
``drain_half``, one cycle after ``drain_rd`` is at its pins, and returns the word
on ``drain_data[63:0]`` with ``drain_dvalid`` exactly ``DRAIN_LAT`` = 3 cycles
after ``drain_rd``. The slice writes zero with a full mask to the same address in
the cycle after the read, from a registered address, never in the cycle of the
read. Consecutive reads of one bank go to different addresses, so the clear of
one word never meets the read of the same word.

A read is issued only while fewer than ``DRAIN_CREDITS`` + 1 = 5 beats are in
flight or waiting in the drain queue, and a slot freed by a beat taken in the
same cycle is used at once. The queue is a ring of five slots in the band. A
returning beat is written into the next slot, and ``drain_data`` and
``drain_last`` are taken from the oldest slot through a multiplexer, so
``drain_ready`` reaches only the queue's pointers and never the slots' 1,280
registers along the band. The slots have no reset, so ``drain_last`` is ANDed
with the queue's valid register and is low while the queue's valid register is
low. A beat returns
``DRAIN_LAT`` + 1 = 4 cycles after its read is issued and can leave one cycle
later, so five slots keep the drain at one beat a cycle while ``drain_ready`` is
high, and a stall never loses a word that was read and cleared.

Tile load
---------

An activation tile is 256 beats of 256 bits, one position per beat in raster
order. ``gsb_tileload`` registers the beat at the pin and writes it to the
slices with the position counter as the address, each slice taking the 64 bits
of its own four channels. Tiles fill halves 0, 1, 0, 1 and so on in stream order,
and a tile fills a half only when that half is free. ``act_ready`` is low while
the half that the next beat would fill is full.

Jobs, passes and tiles
----------------------

A global pass counter ``k`` counts every pass of every job since the core reset.
Pass ``k`` uses half ``k mod 2`` of both the activation banks and the gradient
banks. ``gsb_ctrl`` applies the rules below to the head record before each
sample starts.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - rule
     - condition
     - outcome
   * - 1
     - The first sample of pass ``k`` starts only when its activation half holds
       all 256 beats and its gradient half is clean (swept after reset, or
       drained and cleared after pass k-2).
     - Dispatch waits. The queue fills, and ``grid_ready`` and ``ograd_ready``
       fall once the queue and the gradient FIFO are full.
   * - 2
     - The first drain read of pass ``k`` reaches the slice pins
       ``UPDATE_FLUSH`` cycles after the last beat of the pass is in the dispatch
       output register. Drains run in pass order, one at a time, and the next
       drain can follow the last read of the previous one in the next cycle.
     - Every update of pass ``k`` has been written before its first drain read.
   * - 3
     - The activation half of pass ``k`` is released three cycles after the last
       beat of the pass is in the dispatch output register.
     - The tile of pass k+2 may then fill it. Its first write lands six cycles
       after the last read of the half.
   * - 4
     - In the first pass of a job, sample ``i`` starts only when offset SRAM
       ``i[7]`` has no drain pending or running.
     - Dispatch waits. A held ``offs_ready`` can stall the next job this way
       and in no other way.
   * - 5
     - In a job of fewer than ``OFFSET_SHORT_JOB`` = 32 samples, the first
       sample of each later pass waits until every offset write of the previous
       pass has landed.
     - Dispatch waits. With 32 samples or more, sample ``i`` of pass p+1 leaves
       dispatch at least 128 cycles after sample ``i`` of pass p, far more than
       the 42 cycles of the offset read-modify-write.
   * - 6
     - The settings of a job travel with its records.
     - A later START never changes a running job.

Rule 2 leaves two cycles of margin. The last update reaches the slice pins
``BAND_STAGES`` cycles after the dispatch output register and presents its write
``COALESCE_DEPTH`` + 1 cycles later, in cycle 9 counted from that register,
while the first drain read is presented one cycle after ``drain_rd`` reaches the
pins, in cycle ``UPDATE_FLUSH`` + 1 = 12. With
``UPDATE_FLUSH = BAND_STAGES + COALESCE_DEPTH + 3`` = 2 + 6 + 3 = 11, the read
would already be correct in cycle 10.

Rate
----

While the streams keep up and the outputs are taken, dispatch starts a sample
every four cycles and each slice takes one channel a cycle, which is four
channel updates a cycle. A pass of ``n`` samples occupies dispatch for ``4n``
cycles, and its last beat is in the dispatch output register ``4n + 1`` cycles
after its first sample started. The first drain read is issued
``UPDATE_FLUSH`` - 1 cycles after that and reaches the slice pins one cycle
later. The reads take 512 cycles, one a cycle, because the five slots of the
drain queue cover the ``DRAIN_LAT`` + 1 = 4 cycles from a read to its data and
the cycle in the queue. The half is clean for pass k+2 in the cycle
after the last read. A half therefore turns around in::

    T = (4n + 1) + (UPDATE_FLUSH - 1) + 511 + 1 = 4n + 512 + UPDATE_FLUSH = 4n + 523

cycles from the start of one pass on it to the start of the next. Two halves
alternate, dispatch runs one pass at a time and the drains run one at a time, so
a pass takes::

    period = max(4n, 512, T / 2)        cycles
    rate   = 16n / period               channel updates a cycle

The rate of four updates a cycle is sustained across pass boundaries when
``4n >= 512 + UPDATE_FLUSH``, which is ``n >= 131``. Up to ``4n = 512 -
UPDATE_FLUSH`` (``n <= 125``) the drains run back to back, a pass takes 512
cycles and the rate is ``n/32``. Between the two the period is ``T/2``.

A job boundary adds one more limit. The first sample of the next job may not
start until the previous job has drained offset SRAM 0 (rule 4). With
``m = min(n, 128)``, sample m-1 of the last pass starts ``4(m-1)`` cycles after
the pass, its offset write lands ``L`` = 42 cycles later, the drain of ``m``
words follows in ``m + 3`` cycles, and so the next job starts at least::

    B = 4(m - 1) + L + m + 3 = 5m + 41       cycles

after the start of the previous job's last pass. SRAM 1 never holds up the next
job, whose sample 128 comes at least 512 cycles after its sample 0. In a job of
fewer than 32 samples, rule 5 starts each later pass no earlier than ``L + 1`` =
43 cycles after the previous pass's last sample, which is hidden whenever the drain sets
the period.

The table applies these limits to a long sequence of identical jobs with every
stream keeping up and both outputs always taken. The figures are derived from
the cycle counts above and are not measured. Where the job boundary and the half
turnaround both act, the passes after the boundary partly recover the wait, so
the job period is less than the sum of the two limits. The first two passes
after reset or an idle period can start back to back, since both halves are
clean.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 32 22

   * - samples
     - passes
     - job period (cycles)
     - limit
     - updates a cycle
   * - 256
     - 1 or 4
     - 1,024 a pass
     - dispatch
     - 4.00
   * - 171
     - 1
     - 684
     - dispatch
     - 4.00
   * - 170
     - 1
     - 681
     - offset drain
     - 3.99
   * - 131
     - 1
     - 681
     - offset drain
     - 3.08
   * - 131
     - 4
     - 2,253
     - offset drain at the job boundary
     - 3.72
   * - 128
     - 4
     - 2,228
     - half turnaround, offset drain
     - 3.68
   * - 128
     - 1
     - 681
     - offset drain
     - 3.01
   * - 100
     - 1
     - 541
     - offset drain
     - 2.96
   * - 64
     - 1 or 4
     - 512 a pass
     - gradient drain
     - 2.00
   * - 16
     - 4
     - 2,048
     - gradient drain
     - 0.50
   * - 1
     - 1 or 2
     - 512 a pass
     - gradient drain
     - 0.03

A job of one pass therefore sustains four updates a cycle from 171 samples on,
and a job of several passes loses rate only at its boundary once its passes
reach 131 samples.

A held ``drain_ready`` lengthens the drain, and so the period of short passes
and the turnaround of a half. A held ``offs_ready`` lengthens only the job
boundary.

The workload run of the testbench measures the sustained rate over the window
from sample 128 of the first pass to sample 128 of the fourth pass of a job of
256 samples in four passes, with long runs of samples on the same corners, and
prints it as ``FIGURE channel_updates_per_cycle``. The specification requires at
least 4.0.

Resets
------

The core reset ``rst_n`` and the APB reset ``presetn`` are active low. Each is
sampled by a ``gsb_rst_sync`` of its own domain, two flip-flops without an
asynchronous clear, so the assertion and the release both reach the logic at the
second rising edge of that domain's clock after the pin changes, or at the third
when the first flip-flop resolves late. Assertion is synchronous because a
ready output must change only at a clock edge, so nothing is reset while the
clock is stopped. In test mode the pin drives the reset directly so that scan
capture controls it. All other registers take the synchronized reset
synchronously, or have no reset (data registers and the synchronizers of the
crossings, so that each side sees the other's true state from its first cycle
out of reset). The slices receive the top's synchronized core reset through a
register in ``gsb_ctrl`` and register it once more on entry. Every register and
clock gate therefore sees its reset change only at an edge of its own clock,
which static timing checks like any other path.

After the core reset is released, the slices write zero to all 128 addresses of
their eight gradient SRAMs (``SWEEP_CYCLES`` = 128, both halves in parallel),
and the top clears both offset SRAMs in the same way. The top counts
``SWEEP_CYCLES + BAND_STAGES + 2`` = 132 cycles, which covers the slices' later
start, before it raises its internal ready. While the core is in reset or
sweeping, ``grid_ready``, ``ograd_ready`` and ``act_ready`` are low, and
``drain_valid`` and ``offs_valid`` are low. Each of these outputs is its register
gated by the synchronized reset, so it falls at the edge where the reset reaches
the core, one edge before the registers take it, and no transfer is accepted by
logic in reset. While the APB domain is in reset, ``apb_pready`` is low and
``apb_prdata`` is 0, gated in the same way.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - core alone
     - Every job, queued record, loaded tile, drain in flight and pending offset
       is lost, and the sweep clears all gradient and offset SRAMs. The APB side
       sees the core in reset through its synchronizer of ``core_ready``, from
       the reset until the sweep ends, and ``STATUS.CORE_RESET`` stays set for
       that whole time. Every START that the APB side accepted ends in exactly
       one of a ``DONE_COUNT`` step or ``STATUS.ABORTED``, unless an APB reset
       comes first, as the section on job accounting describes. A START
       written while ``CORE_RESET`` is set, in the sweep as well as in the
       reset, gets PSLVERR and is ignored. The core reloads its
       start reference while it is in reset or sweeping, and the APB side
       ignores the core's take and done changes while it sees the core in
       reset, so no false start or done is created.
   * - APB alone
     - The APB registers return to their reset values (``CONFIG`` = 0, no START
       held, ``ABORTED`` clear, ``DONE_COUNT`` = 0). The core goes on with its
       jobs and streams. While the APB side is in reset the core reloads its
       start reference every cycle, and the start toggle returns to 0 one APB
       cycle after the reset reaches the APB registers, so its return creates no
       start. A START that the core has not taken when it sees the reset is
       dropped. A job that ends while the APB side is in reset is not counted,
       and one that a core reset cuts in that time does not set ``ABORTED``.
   * - both
     - Both take effect. The resets may overlap in any way and be released in
       either order.

Order at the crossings
~~~~~~~~~~~~~~~~~~~~~~

Each side learns of the other's reset from a flag that crosses through its own
``gsb_sync``: the synchronized APB reset into the core, and ``core_ready`` into
the APB domain. The maximum delay on the crossings lets two paths into the core
differ by one core period and two paths into the APB domain by half a core
period. An event can reach a synchronizer that much ahead of the flag that
should mask it, and can leave the synchronizer one edge ahead of it. Every
event is therefore taken only when the flag is known to be ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - order
   * - start toggle returns to 0 in an APB reset
     - The toggle is cleared one APB cycle (10 ns) after the synchronized APB
       reset falls, so the flag reaches the core at least seven core cycles
       ahead of it.
   * - START fired at the edge where the synchronized APB reset falls
     - The toggle and the flag change at the same edge. The core takes the
       toggle two cycles after its synchronizer, so the flag masks it and the
       START is dropped.
   * - take and done counts return to 0 in a core reset
     - They change at the same core edge as ``core_ready``. The APB side takes
       them one APB cycle after their synchronizer, and the flag reaches it at
       most one APB edge later than they do, so the change is never counted.

Job accounting
~~~~~~~~~~~~~~

The core counts the jobs that it takes and the jobs that it finishes, seven
bits each, and both counts cross in Gray code. A job is finished when its last
offset word and the last beat of its last gradient tile have both been taken,
in whichever order the two streams deliver them. The done count steps at the
core edge where that transfer is taken, so it steps at two edges in a row when
two jobs end back to back. Every bit reaches the APB synchronizer within half a
core period of its edge, so an APB sample holds at most one step in flight and
decodes to the count before or after that step.

Both counts and the core's ``busy`` register cross together through one 15-bit
``gsb_sync`` and then pass one more APB register (``status_delay``), which keeps
them from overtaking the ``core_ready`` flag. ``STATUS.BUSY`` reads
that register. At every APB edge where the core is not seen in reset, the APB
side uses the same delayed sample of both counts for three things: a change of
the take count clears ``HELD``, the step of the done count is added to
``DONE_COUNT``, and a register ``jobs_open`` is set when the two counts differ.
These three registers therefore change one edge after the delay stage, two
edges after the synchronizer. Because all three come from the same sample, a
job that ``HELD`` no longer shows is either counted as done or still open.
Every open job has a record in the 64-record queue or a pass beyond it, so
fewer than 80 jobs can be open, the seven-bit difference never wraps, and an
assertion in ``gsb_cdc`` bounds it at 100.

The core is seen in reset while the output of the ``core_ready`` synchronizer is
low, which is also what ``STATUS.CORE_RESET`` reads. At every APB edge where
the core is seen in reset, ``HELD`` and ``jobs_open`` are cleared and
``ABORTED`` is set if ``HELD`` or ``jobs_open`` was set, or if a START completes
at that edge. Take and done changes are ignored at those edges. ``HELD`` and
``ABORTED`` thus change one edge after ``CORE_RESET`` turns to 1. Every START
that the APB side accepts without PSLVERR therefore ends in exactly one of a
``DONE_COUNT`` step or ``ABORTED``, provided that no APB reset is asserted
before that outcome. Jobs end in START order, so the jobs that a core reset
aborts are the latest STARTs. Counted from a read at which no START was
outstanding, their number is the STARTs accepted since then less the
``DONE_COUNT`` steps since then. The same-edge priorities are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - events at one edge
     - result
   * - START completes, core seen in reset
     - The START is aborted. The toggle does not flip, ``HELD`` stays 0 and
       ``ABORTED`` is set. Its setup phase ended before the reset was seen, so
       it got no PSLVERR.
   * - take or done change, core seen in reset
     - The change is ignored, and the references follow it.
   * - ``ABORTED`` set and its write-1-to-clear
     - The set wins.
   * - START pending in the core, core's flag from either reset low
     - The core reloads its start reference and takes nothing.
   * - start take and core reset in the core
     - The reset wins and the take count stays 0.

``STATUS.BUSY`` is not used for the abort decision, because a job taken a few
cycles before the reset can raise busy for less than one APB period. It does
not mark the end of a job either. The core's ``busy`` register includes the
occupancy of the output stages, which the last transfer of a job empties at the
edge where the done count steps, so ``busy`` falls one core edge after the step
at the earliest. With the half-period bound the step reaches the APB side in
the same sample as the fall of ``busy`` or in an earlier one. ``BUSY`` reads the
delay stage and ``DONE_COUNT`` adds the step one edge later, so at the end of
the last job ``BUSY`` falls at most one APB edge before the ``DONE_COUNT`` step,
and one read can show ``BUSY`` = 0 with the count before the step.

``jobs_open``, the edge references and the delay stage have no reset, so they
follow the core at every edge of an APB reset, with ``jobs_open`` held at 0
while the core is seen in reset. ``HELD``, ``ABORTED`` and ``DONE_COUNT`` are
held at 0. What an event does then depends on the edge at which it leaves its
last stage (the delay stage for a done step, the ``core_ready`` synchronizer
for a core reset), compared with the release edge, the APB edge at which the
synchronized APB reset rises (``pclk`` edge 2 after ``presetn`` rises, or 3).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - event around an APB reset
     - result
   * - START not taken by the core when the core sees the APB reset
     - Dropped, with neither outcome. This includes every START completing at
       the edge where the synchronized APB reset falls and a START held from
       earlier.
   * - done step leaves the delay stage before the release edge
     - Taken into the reference and not counted.
   * - done step leaves the delay stage at the release edge or later
     - Counted at the next edge.
   * - core reset leaves its synchronizer before the release edge
     - ``jobs_open`` is cleared, so a job that it cuts leaves ``ABORTED`` at 0.
   * - core reset leaves its synchronizer at the release edge or later
     - ``ABORTED`` is set at the next edge if a job was open.

The launch register and the registers of ``gsb_rst_sync`` have no reset either.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 40 ns counted from the first rising
edge of its own clock at which it is low. ``rst_n`` is then low at 35 edges of
``clk`` (34 periods) and ``presetn`` at four edges of ``pclk``, and either pin
is low across at least 34 ``clk`` edges and four ``pclk`` edges. Both clocks
must run, at their specified periods, from the fall of either pin until 200 ns
after it rises, because each reset reaches the other domain only through a
synchronizer of that domain's clock. The 200 ns cover 136 ``clk`` cycles to the
end of the sweep and four ``pclk`` cycles for ``STATUS.CORE_RESET`` to return
to 0, which also covers the rise of ``apb_pready``. The design needs less than
40 ns, as the table shows, and the margin covers a reset whose clocks run at
the 10 ns shift period, where test mode routes the pins straight to the
registers.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - requirement
     - ``rst_n``
     - ``presetn``
   * - registers take the reset
     - synchronized reset low at one core edge
     - synchronized reset low at one APB edge
   * - other domain masks the crossing events
     - nothing more, since ``core_ready`` stays low until the sweep ends, at
       least 134 core cycles (158 ns, 15 APB cycles) after the reset reaches
       the core
     - synchronized reset low for two APB cycles, so that the core reloads its
       start reference until the toggle's return to 0 has passed its
       synchronizer, its two delay cycles and the crossing skew (about 16 ns)
   * - clearing sweep
     - follows the release and holds the ports low for 136 core cycles, and a
       reset inside it starts it again, so it adds nothing to the pulse
     - not affected
   * - synchronizer
     - one edge more than the above, since the first may resolve late
     - one edge more than the above
   * - needed
     - pin low across two core edges, 3 core periods (3.6 ns) with the
       flip-flop's setup and hold
     - pin low across three APB edges, 3 APB periods (30 ns) with the
       flip-flop's setup and hold
   * - specified
     - 40 ns, so 35 core edges and at least four APB edges
     - 40 ns, so four APB edges and at least 34 core edges

From the fall of ``rst_n`` the core runs for two more edges, or three, and the
ports are ready again 136 edges after the release. From the fall of
``presetn`` the APB registers run for two more edges, or three, and
``apb_pready`` rises three edges after the release.

At power-up every flip-flop, the synchronizers included, starts at a random
value, and nothing is known until the clock runs. The gated ready and valid
outputs, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are known from the
second rising edge of their clock with the pin low, and ``drain_last`` and
``offs_last`` from the third. The neighbours must ignore the ports until then,
and a reset that ends before its clock has given 40 ns of edges leaves the
domain unreset. An asynchronous clear in ``gsb_rst_sync`` would make the outputs
known without a clock, but it would also move them between clock edges, so it
is not used.

The core's counts and ``core_ready`` also start random, and the APB side's
``jobs_open`` and references follow them through the APB reset. At power-up,
``rst_n`` must therefore be low, with ``clk`` running, from at least 20 ns
before ``presetn`` rises. It may rise before or after ``presetn``. The core's
own reset then reaches the APB side before the release edge and is absorbed as
the section on job accounting describes, so ``ABORTED`` and ``DONE_COUNT`` read
0 after the release. ``core_ready`` falls at most four ``clk`` edges (4.7 ns)
after the pin, crosses in 0.588 ns, and must reach the synchronizer before the
last ``pclk`` edge ahead of the rise of ``presetn``, which can be 10 ns earlier.
Without it, a random ``core_ready`` that reads as running past the release lets
the APB side take the random counts, and a false ``ABORTED`` or ``DONE_COUNT``
step follows.
The rule is placed on the pins rather than on software, because no read of
``STATUS`` can show whether the core has been reset yet. A core that has not
been reset can read ``CORE_RESET`` = 0 with random counts, so a host could not
tell when to clear ``ABORTED`` and take its base for ``DONE_COUNT``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 28 22 18

   * - clock (SDC name)
     - port
     - clocks
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``clk``
     - core, slices, memories
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - APB registers
     - 10 ns, asynchronous
     - 10 ns

The uncertainty is 35 ps for setup and 10 ps for hold in every mode. Setup is
met at the SS corner (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation and twice that on the SRAM macros, whose only timing view is typical.
The two modes are ``func`` and ``shift``, and capture uses the functional clocks.

The crossings between the domains are the start toggle, the counts of taken
and finished jobs in Gray code, the busy bit, ``core_ready`` and the synchronized
APB reset, each through a two-flop ``gsb_sync``, and the two reset pins, each
through the ``gsb_rst_sync`` of its domain. The order in which they are taken is
given in the section on resets. The launch register is a qualified crossing. It
loads on the START write, stays still until the core's take is seen, and the
core copies it only when it takes the start. The paths from the APB domain into
the core, and from ``rst_n`` and ``presetn``, are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period of the mode (1.176 ns in ``func``,
10 ns in ``shift``). In ``func`` the paths from the core into the APB domain are
bounded to half a core period (588 ps), because the Gray done count can step at
two core edges in a row. A bit of one step then arrives before a bit of the
next step can change, so an APB sample holds at most one step in flight and
reads a valid code. With one core period, a count going from 0 to 1 to 2 could
be sampled with the second step's bit and without the first's, as 010, which
decodes to 3. In ``shift`` no job runs, so both directions keep the 10 ns
period. None of these paths is checked for hold.

Every register group with an enable has an integrated clock gate whose test
enable is ``scan_en``. Full scan uses chains of at most 350 flops, each in one
clock domain. The top has 80 chains, of which 0 to 15 are its own and
16+16s to 31+16s pass through slice ``s``, 16 chains a slice, so each level holds
at most 16 x 350 = 5,600 scan flops. Scan flops replace plain ones after
floorplan, and the chains are stitched by location after global placement.
Once the clock tree is built, each chain is stitched again in the same flops,
from the same first to the same last flop, nearest flop first with 10 um added
to a link between two leaf buffers, so that few scan paths see the skew between
leaf clusters.

SLVT cells are used only where slack needs them and make up at most 32% of the
cells. All other cells, flip-flops included, are LVT.

The port budgets of the top are given in the interface specification. Every
slice port is registered inside the slice and again in the band, so each side of
a slice pin gets half the core period, and in ``shift`` the scan ports get half
the 10 ns period. The slice budgets below are maximum input and output delays
from the mean clock arrival at the registers, with a minimum of 0. At both
levels every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - slice ports
     - ``func``
     - ``shift``
   * - inputs ``rst_n``, ``upd_*``, ``act_*``, ``drain_rd``, ``drain_half``,
       ``drain_addr``
     - 588 ps
     - 588 ps
   * - outputs ``drain_data``, ``drain_dvalid``, ``offs_*``
     - 588 ps
     - 588 ps
   * - ``scan_in``, ``scan_out``
     - 588 ps
     - 5 ns

Floorplan
---------

The die is a 2:1 rectangle. The four slices sit in a row west to east above a
band along the south edge that holds the top logic and its four SRAMs. Plain
channels may be at most 12 um wide, and 10 um is planned for the west and east
strips, the north strip, the three gaps between slices and the channel above
the band.

The outline is derived from the slice. The slice core is sized at 54%
utilization at an aspect ratio of 1.58, and a margin of four rows (1.08 um)
surrounds it. Utilization is the standard-cell area, taps included, over the
core area less the macros' own area. The die is four slices and five channels
wide and half as tall, and the band takes the height that remains below the
slices and the channel above them. The outline was derived this way from the
synthesized netlists at RTL freeze and is fixed from then on: the floorplan step
takes the slice outline (91.692 x 143.640 um) and the die (416.88 x 208.44 um)
as numbers from the flow configuration, and reports the utilization that each
new netlist gives inside them. The table gives the derivation, each figure with
the flow stage that produced it at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - item
     - derivation
     - figure
     - run
   * - slice cells
     - synthesized at depth 6, 12 of the cells being SRAMs
     - 41,191 cells, 4,938.8 um2 without the SRAMs
     - slice synthesis
   * - slice taps
     - 524 rows x 5 x 0.108 x 0.27 um
     - 76.4 um2
     - slice floorplan
   * - slice macros
     - 12 x 8.36 x 33.6 um
     - 3,370.8 um2
     - slice floorplan
   * - slice core
     - 3,370.8 + (4,938.8 + 76.4) / 0.54
     - 12,658 um2
     - slice floorplan
   * - slice core outline
     - aspect 1.58, on whole sites and rows
     - 89.532 x 141.480 um
     - slice floorplan
   * - slice outline
     - core + 2 x 1.08 um
     - 91.692 x 143.640 um
     - slice floorplan
   * - starting utilization
     - synthesized cells and the 2,421 inserted taps over the core less the
       macros
     - 53.89%
     - slice placement
   * - die
     - 4 x 91.692 + 5 x 10 um wide, half as tall, on whole rows
     - 416.88 x 208.44 um
     - top floorplan
   * - band height
     - 208.44 - 143.64 - 2 x 10 um
     - 44.80 um
     - top floorplan
   * - channels
     - slices placed on the 0.768 x 0.96 um grid
     - 9.68 to 10.45 um
     - top placement
   * - top cells
     - synthesized, 8 of the cells being the slices and SRAMs
     - 21,173 cells, 2,852 um2 without them
     - top synthesis
   * - band macros
     - 2 x 8.36 x 28.0 + 2 x 8.36 x 33.6 um
     - 1,030 um2
     - top floorplan
   * - band utilization
     - 2,852 / (416.88 x 44.80 - 1,030)
     - 16%
     -

The first estimate took 28,000 slice cells and 17,000 top cells at 0.12 um2 a
cell, which gave a slice of 81.11 x 126.90 um, a die of 374.76 x 187.38 um and a
band of 40.48 um. The synthesized cells average 0.120 um2 in the slice and
0.135 um2 at the top, but there are more of them. Most of the slice is its 19
shared FP32 adders and multipliers, which hold 32,897 of its 41,179 standard
cells. At depth 8 the slice had 42,073 cells and an outline of 92.664 x
145.260 um.

The aspect ratio is the one free choice, and it was fixed on the first estimate
by two limits. A column of three SRAMs on the 2.16 um macro grid (eight rows,
which keeps the SRAM pins on M4 tracks) is 2 x 34.56 + 33.6 = 102.72 um tall,
and the slice needs a strip of about 20 um below it for the update, drain and
offset logic and pins. On the estimate, 1.58 left a strip of 20.5 um, while at
1.65 the band would have been 34.0 um, too little for the 33.6 um offset SRAMs
with their margins. At the measured area the strip is 37.80 um and the band
44.80 um. The band's low utilization leaves room for the repeaters and padding
where the two 256-bit buses cross it.

A slice's twelve macros stand in four columns of three, one column a bank, with
the activation SRAM at the north end, where the tile load enters, and the two
gradient SRAMs below it, toward the drain at the south. The kit's SRAM pins are
on one vertical edge, so the columns face each other in pairs across two logic
corridors and the two middle columns stand back to back (orientations MY, R0,
MY, R0 from west to east). The four columns take 4 x 8.36 = 33.44 um of the
core width and leave two corridors of 28.04 and 28.05 um, and each bank's logic
lies in the corridor beside its column. Macros keep the orientations N, FN, S or
FS (R0, MY, R180 or MX), since their M4 pins must stay horizontal.

In the band, the weight queue's two 8.36 x 28.0 um SRAMs stand at a tenth of
the die width from the west edge, beside the front end and the grid pins. The
offset memory's two 8.36 x 33.6 um SRAMs stand at the middle, beside the offset
pins. Each pair faces a 10 um corridor between its two SRAMs. The drain buffer
lies under the slices, and the drain and tile-load buses run straight across
the band and the north strip to pins above and below their slices.

.. list-table::
   :header-rows: 1
   :widths: 14 44 10 32

   * - edge
     - ports
     - pins
     - place
   * - west
     - ``rst_n``, grid, output gradient
     - 133
     - beside the band (M4)
   * - west
     - ``pclk``, ``presetn``, APB
     - 83
     - above, up to the slices' middle (M4)
   * - north
     - ``act_data`` bits of slice ``s``
     - 4 x 64
     - above slice ``s`` (M5)
   * - north
     - ``act_valid``, ``act_ready``
     - 2
     - near the west end (M5)
   * - south
     - ``drain_data`` bits of slice ``s``
     - 4 x 64
     - below slice ``s`` (M5)
   * - south
     - ``drain_valid``, ``drain_ready``, ``drain_last``
     - 3
     - near the west end (M5)
   * - south
     - offset stream
     - 67
     - at the middle (M5)
   * - east
     - ``scan_en``, ``test_mode``, the top's 16 chains
     - 34
     - beside the band (M4)
   * - east
     - the slices' 64 chains
     - 128
     - beside the slices (M4)
   * - northeast corner
     - ``clk``
     - 1
     - north edge, 2 um from the corner (M5)

A slice has its update pins and ``rst_n`` (147) on the west half of its south
edge, its drain and offset pins (141) on the east half, the clock at the middle
with 2 um clear on each side, the activation pins (74) on its north edge and
the scan and test pins (34) on its east edge.

Layers and reserved tracks
--------------------------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.
Clock trunks above the leaf buffers run on M5 and M6 in a slice and on M6 and M7
at the top. A trunk net leaves its layers only to reach its own pins. The clock
pins of the buffers and gates it drives are on M1, so each pin takes a via stack
up to the trunk layers and may need a short jog on M2 to M4 (M5 at the top) to
reach a free track. Such shapes must lie within 1 um of the pin, nearly four
cell rows, which covers the stack and one jog. All other trunk wiring is on the
trunk layers.

The trunks are routed before every other net, alone, with every supply strap and
its vias, every reserved-track obstruction, the SRAM and slice obstructions and
every pin shape in place, and with the layers below the trunk layers blocked
outside 0.6 um of each trunk pin; their wires are then fixed, and the other nets
are routed around them. Because the windows of all trunk pins are open at once, a
trunk can still pass through another trunk's window on a lower layer; such nets
are routed again alone inside their own windows. The guides that global routing
gives the trunks, and the split between the two trunk layers, are unchanged. The
tree's double-spacing rule is taken off the trunks for routing: between reserved
tracks it leaves a trunk two of the five M6 tracks in a slice and one of the
four M7 tracks at the top, and a trunk pass with it ended with 193 markers in the
slice, against none without it. The trunks are then spaced like any other net,
and sign-off's extraction times them as routed.

Every fifth M6 track over each slice is kept free of the slice's shapes for the
top's routing, and every fourth M7 track over the block is kept free for the
chip's cross-cluster buses. M6 is horizontal and M7 vertical, both at a 64 nm
pitch with 32 nm wires.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - derivation
     - figure
   * - M6 tracks over a slice
     - 143.64 um / 64 nm
     - 2,244
   * - reserved for the top
     - every fifth
     - 449
   * - M7 tracks over the block
     - 416.88 um / 64 nm
     - 6,514
   * - reserved for the chip
     - every fourth
     - 1,629
   * - free space between reserved M6 tracks
     - 5 x 64 - 32 nm
     - 288 nm
   * - free space between reserved M7 tracks
     - 4 x 64 - 32 nm
     - 224 nm
   * - widest M6 strap that fits
     - 288 - 2 x 72 nm
     - 144 nm
   * - widest M7 strap that fits
     - 224 - 2 x 72 nm
     - 80 nm

A wire wider than 32 nm needs 72 nm of spacing, and the next width in the
layers' width table is 160 nm, so only minimum-width wires fit between reserved
tracks on either layer. Wide straps are therefore used only on M5 in a slice and
on M8 and M9 at the top. A report from the routed database at each level shows
that all trunk wiring is on its assigned layers and that no signal shape lies on
a track reserved from that level.

Clock tree
----------

The clock pin sits at the northeast corner, where the cluster's clock spine
arrives. The trunk runs south down the east strip to the channel above the
band, then west along that channel to the root of a balanced tree at the middle
of the die, which feeds the four slice clock pins (at the middle of each slice's
south edge) and the band's leaf clusters. On the placed floorplan the trunk is
about 159 um down and 206 um west to the root, and the balanced branches add
102 um and 51 um, so each slice pin is about 520 um of wire from the clock pin.

Inside a slice the tree starts at the clock pin with a root buffer, which drives
one trunk buffer for the west half and one for the east half. These feed six tap
buffers, one for each bank's half of a logic corridor and one for each side of
the strip below the SRAMs, each placed at the centre of its registers, and the
leaf trees are built from the taps. The SRAM clock pins join the leaf trees. The
far corners of the slice lie within about 190 um of wire of its pin.

Below the taps, each clock gate drives its registers through one level of leaf
buffers, at both levels. A gate whose registers number more than 64 or spread
wider than 40 um is first cloned, so a gated branch is compact and needs no tree
of its own. Its registers are split into the fewest groups whose load one leaf can
drive, and each leaf is the smallest SLVT buffer, from BUFx2 to BUFx16f, that
drives its group's clock pins and estimated wire within 45 ps of transition at the
slow corner, which keeps the routed clock pins under sign-off's 60 ps at the
typical corner. A gate that drives two or more leaves is an ICGx5, since an ICGx1
drove them at about 125 ps and made its branch the latest of the top.
The free-running registers of each region spread across the region and get a tree
from the tree builder, of BUFx4 to BUFx6f buffers. The trunk, the taps and the
SRAM branches are built as before. Branches are balanced to the latest branch by
buffers after each clock gate, where the clock runs only while the gate is
enabled, and ahead of each free-running or SRAM branch.

The tree is SLVT, as the insertion budget needs. Leakage is under 1% of the
clock buffers' power on the workload, so LVT buffers would save little power and
would add about 6 to 8 ps a stage at the slow corner to both levels' insertion
delay. The balancing still swaps a branch's buffers to their LVT twins where that
is the step that it needs.

In the east strip the trunk runs on M7, where 121 of the strip's 161 tracks are
free of the chip's reserved ones. Along the channel above the band it runs on
M6, whose tracks there all belong to the top, and it crosses the drain bus,
which runs north to south. Inside a slice the trunks run on M5 and M6, off the
slice's reserved M6 tracks.

The insertion delay from ``clk`` to every register and SRAM clock pin, through
both levels, must be at most 595 ps, and the skew at most 100 ps. The slice's
own tree is balanced to its clock pin, and the top balances its band leaves to
the slice pin arrival plus the slice's insertion delay, taken from the slice's
timing abstract. The top's share of the insertion budget is therefore 595 ps
less the slice's own insertion delay, and the skew budget covers both the spread
inside a slice and the match between the slice pins and the band leaves. The
project's own script places the trunk buffers and gives each trunk net its
layers. Insertion delay and skew are measured flat across the hierarchy on the
final layout.

Hold at the slices' input pins is judged against the slices' timing views, whose
hold arcs carry the slice's own latency and 5% on-chip variation. The launch and
capture clocks of these paths come down different trunks, whose routed delays
differ from the estimates that the tree step repairs on. The routed top is
therefore repaired for hold once more on its own extraction, at SS and FF, with
an 8 ps margin that covers the change from routing it again and the gap between
the top's view of the slices and flat timing, and every net but the fixed
clock trunks is then routed again on its guides.

Power grid and IR drop
----------------------

Each slice has M1 and M2 rails and M5 straps, and its M5 straps are its supply
pins. The straps are 0.12 um wide, in pairs of VDD and VSS 0.512 um apart on a
3.84 um pitch. Their centres lie on the top's M7 tracks at 0.144 + 0.256k um,
which are never among the chip's reserved tracks (0.016 + 0.256k um). The
slices are placed on a grid of 0.768 x 0.96 um, three periods of the reserved M7
pattern across and three of the reserved M6 pattern up, so that this holds at
every slice position and the slice's reserved M6 tracks fall on the top's M6
tracks. The SRAMs' M4 supply rails connect to the M5 straps above them.

The band and channels have the same rails and M5 straps. The top's supply runs
on M8 straps of 1.76 um on a 6.0 um pitch and M9 straps of 4.0 um on a 20 um
pitch, in pairs of VDD and VSS, with its pins on M9. Single-cut via stacks from
M8 down to M5, two at each crossing, join the M8 straps to every M5 strap
below them, the slices' supply pins included. Each stack stands at the centre
of its M5 strap, so its M7 landing is on a free track, and over a slice its M6
landing is on one of the slice's reserved tracks, which belong to the top. M6
and M7 carry supply only as these landings, and the drop is computed with them.

M8 and M9 are thin in this kit, and the four slices draw most of the block's
current in a small area. A mesh of narrow straps fed at a few points therefore
loses most of the budget in M9 alone, so the straps cover about half of M8 and
M9. No signal is routed above M7, so the width costs no routing tracks. An M8
strap stays under 1.805 um, since a wider one needs two cuts in every via from
below.

The static drop limit of 2.5% a rail is shared between the levels, since their
drops add. The drop is judged at the typical corner (0.7 V).

The block is fed from the chip's bump array above it. Sign-off takes the
supply at the bumps, not along every M9 strap. VDD and VSS bumps each stand on
a 40 um square grid, the two grids offset by 20 um in both directions, and each
bump feeds the M9 straps of its net under its 16 um pad. The feed points are
listed in ``signoff/gsb_top.toml``, written by ``scripts/bump_sources.py``
from the routed database. A slice is fed at its M5 pins in its own run, so its
1.0% covers the drop inside it, and the top's 1.5% covers the path from the
bumps to those pins.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - level
     - static drop limit
     - SRAM power (estimate)
   * - slice
     - 1.0% (7.0 mV)
     - 12 x 1.8 mW = 21.6 mW
   * - top, from the M9 pins to the slice pins and the band
     - 1.5% (10.5 mV)
     - 4 x 1.8 mW = 7.2 mW, plus the four slices
   * - block
     - 2.5% (17.5 mV)
     - 52 x 1.8 mW = 93.6 mW

Every SRAM is taken at 1.8 mW because the kit's SRAM models are abstract and
typical only, so every drop and power figure that includes them is an estimate.
The standard-cell power comes from the final netlist with its parasitics on the
workload run's activity.

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - figure
     - estimate
     - measured, or why it stays
   * - cell area
     - 0.12 um2 a cell
     - 0.120 um2 in the slice, 0.135 um2 at the top (synthesis)
   * - slice cells
     - 28,000
     - 41,179 standard cells after synthesis at depth 6, of which the nineteen
       FP32 units hold 32,897, and 12 SRAMs. Placed and routed, 42,493: 40,497
       logic cells and repair buffers, 928 clock buffers and gates, and 1,068
       hold cells (clean builds at d866819 and 7ff4f6e)
   * - top cells
     - 17,000
     - 19,611 standard cells after synthesis, the 4 slices and 4 SRAMs. Placed
       and routed, 27,599: 22,150 logic cells and repair buffers (553 of them
       repeaters on long band nets), 1,161 clock buffers and gates, and 4,288
       hold cells, 56 of them from the repair on the routed top (clean build
       at 7ff4f6e)
   * - slice outline and die
     - 81.11 x 126.90 um, 374.76 x 187.38 um
     - 91.692 x 143.640 um (slice floorplan), 416.88 x 208.44 um (top
       floorplan)
   * - SRAM power
     - 1.8 mW each
     - stays an estimate (abstract, typical-only model)
   * - SRAM timing
     - clock to output 218 ps, setup and hold 50 ps
     - stays an estimate (kit Liberty, typical only)
