IDFT
====

The IDFT unit returns, for each data symbol, the unnormalized inverse DFT

   x(n) = 2^-S x (sum over k of X(k) e^(+j 2 pi k n / M)),   n = 0 .. M-1

of the M equalized subcarriers X(k), for the 53 sizes M = 12 x 2^a x 3^b x 5^c
up to 3,240. S is the sum of the pass shifts. The transform runs in place, by
decimation in frequency, in one of two buffers while the other buffer unloads
the previous result and loads the next symbol. Each buffer has eight banks of
``sram_256x64``, and a word holds two points of 16-bit I (bits 15:0) and
16-bit Q (bits 31:16). ``LANES`` lanes work in pairs, each lane taking one
point per cycle, so a pass reads and writes ``LANES/2`` whole words per cycle.
``LANES`` is 4 as planned, and the unit is also verified at 6. The points leave
in storage order, each with its output index n.

Storage layout
--------------

A point is loaded at the storage position s = k of its subcarrier. The
position is read as a mixed-radix number with digits s_0 .. s_(P-1), one per
pass, where digit 0 has radix 4 and is the least significant:

   s = s_0 + 4 (s_1 + r_1 (s_2 + r_2 (...)))

Pass p works on digit P-1-p, so the first pass works on the most significant
digit and the last pass on digit 0. After the last pass, the point at position
s holds x(n) with

   n = s_(P-1) + r_(P-1) (s_(P-2) + r_(P-2) (... + r_1 s_0))

that is, the digits in reverse order. The unload forms n with a mixed-radix
counter that follows the storage position.

The word of a point is w = s >> 1. Its low bit e is the high bit of s_0, and
u = w >> 1 counts the groups of four points. The bank and the row of a word are

   bank = 4 e + phi(u),   row = u >> 2

with

* phi(u) = u mod 4 when digit 1 is not a radix-4 digit, and
* phi(u) = (s_1 + s_2 + ... + s_(P-1)) mod 4 when it is.

Both forms give each word of a row a different bank, so the mapping is one to
one and needs ceil(M / 16) rows, 203 at M = 3,240. In either form, changing any
one digit s_j (j of 1 or more) by one changes phi by an odd amount. This
parity property is what makes the schedule below free of bank conflicts.

Registers and pass order
------------------------

Software writes the pass radices and shifts in pass order, pass 0 in bits
1:0. The sequencer copies them, with M and the tag, into the buffer that
starts loading.

============ ========= ============================================================
Register     Address   Content
============ ========= ============================================================
IDFT_RADIX   0x0016    15:0 radix code of each pass (0 radix 2, 1 radix 3,
                       2 radix 4, 3 radix 5), 19:16 number of passes P
IDFT_SHIFT   0x0017    15:0 right shift of each pass, 0 to 3
IDFT_AUX0    0x001E    31:0 ``round(2^32 / M)``, the phase of one step of k n in
                       2^-32 turn
IDFT_AUX1    0x001F    Reserved, write 0
============ ========= ============================================================

The radices must multiply to M and must follow these rules:

* the last pass is radix 4,
* when 16 divides M, the pass before the last is also radix 4,
* when M has an odd power of two, the radix-2 pass is the first pass.

The order of the other passes is free. The model's ``registers(m,
total_shift)`` gives the values for every size, with the passes ordered as
radix 2, the remaining radix 4, radix 5, radix 3, and the last one or two
radix-4 passes. It spreads the total shift S over the passes in proportion to
log2 of the radix, so that the level stays about constant from pass to pass.
The default S is round(log2(M) / 2), which gives the gain sqrt(M) / 2^S that
the gain register of the channel estimator corrects.

===== ================= =========== =========== ============
M     Passes            IDFT_RADIX  IDFT_SHIFT  IDFT_AUX0
===== ================= =========== =========== ============
12    3, 4              0x0002_0009 0x0005      0x1555_5555
60    5, 3, 4           0x0003_0027 0x0015      0x0444_4444
300   5, 5, 3, 4        0x0004_009F 0x0055      0x00DA_740E
1,800 2, 5, 5, 3, 3, 4  0x0006_097C 0x0518      0x0024_68AD
3,240 2, 5, 3, 3, 3,    0x0007_255C 0x1515      0x0014_3A27
      3, 4
===== ================= =========== =========== ============

Pass schedule
-------------

Every pass except the last works on one digit i of 1 or more. A butterfly
there takes the r_i points that differ only in s_i, and the two lanes of a pair
take the two butterflies whose points share words, one lane the even points
and the other the odd points. The pair reads the r_i words of its butterflies
in consecutive cycles. At 4 lanes, pair 0 takes the words with e = 0 and pair 1
the words with e = 1 of the same butterflies, in step, so the two pairs always
use banks that differ in bit 2.

The butterflies of a pass are taken in reflected Gray order of the other
digits, so consecutive butterflies differ in one digit by one. By the parity
property, the bank parity of the words read then alternates from cycle to
cycle, within a butterfly and across butterflies. A radix-5 butterfly is read
in the order s_i = 0, 1, 4, 3, 2, which keeps the alternation and lets the lane
start its multiplications early. Every word is written back by the same pair
L = r_i + 8 cycles after it was read. For odd radices L is odd, so the writes
of a cycle have the opposite bank parity of its reads. For radix 2 and 4 the
base parity also alternates every butterfly, and L = 10 or 12 again puts reads
and writes on opposite parities. No bank is therefore read and written, or
used twice, in one cycle.

The last pass works on digit 0. Each lane takes a whole radix-4 butterfly,
which is the two words of one u, in the same row. The pairs walk the rows,
each pair its own rows, and read the eight words of a row in the bank order
0, 1, 4, 5, 2, 3, 6, 7, lane A and lane B alternating. Pair 1 uses the banks
with bit 2 inverted, and a third pair (at 6 lanes) those with bit 0 inverted.
Words are written back 12 cycles after their read, which is four positions
later in the same order, so reads and writes never meet. In the last rows of
a size whose M/4 is not a multiple of 4, the missing words are skipped.

A pass starts its reads only after the previous pass has written its last
word back, so no word is read before it has been written. The gap between
the last read of one pass and the first read of the next is L + 1 cycles.

Lane pipeline
-------------

Cycles are counted from the cycle that drives the read address to the bank,
for a butterfly of radix r.

=============================================== ==================
Stage                                           Cycles
=============================================== ==================
Bank read, bank and word select, lane register  1
Gather the remaining points                     r - 1
Butterfly, with the floor to the guard bits     4
Pre-sum a + b of the twiddle multiply           1
Multiplier rows, reduced to a sum and a carry   1
Final sum and rounding to 16 bits (``u_round``) 1
Bank write from the rounding register           1
Bank read to write-back, L                      r + 8 (10 to 13)
=============================================== ==================

In the last pass a lane receives its four points in two words, two cycles
apart, and the word write-back follows its read by 12 cycles. The first
output of each word waits one cycle in a hold register, so that both points
of the word are written together.

The butterfly works on a period of r cycles, one butterfly per period, and
the butterflies of consecutive periods overlap. Each cycle it can use a pair
adder (two complex sums or differences of its registers), the constant
multiplier (one complex value times one of the constants below) and the
output sum (four complex terms, each turned by 1, j, -1 or -j). A radix-5
butterfly uses the pair adder in all five cycles of its period and the
constant multiplier in four of them. The output sum delivers one output per
cycle in read order, floored to the guard bits and held to 20 bits, to the
twiddle multiply. The operations of each cycle are decoded from the radix
and the position in the period one cycle ahead and registered, so that no
stage holds the decode in front of its adder.

Twiddles
--------

Output m of a butterfly in the pass on digit i is multiplied by
e^(+j 2 pi m K V_i / M), where K is the position s modulo r_0 .. r_(i-1) (the
digits below i) and V_i is the product of the radices above digit i. The
phase is kept in 24 bits of a turn. The step of the pass is

   step = V_i x IDFT_AUX0 mod 2^32,

and each digit j from 1 to i - 1 has its own step, (weight_j x step mod 2^32)
cut to 24 bits, where weight_j is the product of the digits below j. With
s_0 .. s_(i-1) the digits of K,

   theta  = (sum over j of s_j x digitstep_j + s_0 x (step >> 8)) mod 2^24
   phase  = ((m x theta + 2^7) mod 2^24) >> 8

is the 16-bit twiddle phase. The pass control accumulates the first sum as
it walks the Gray order, one signed digit step per moved digit, and each lane
adds its own multiple of ``step >> 8`` for its value of s_0. Each cut step
is short by less than 2^-24 turn, so theta is short by less than 2^-24 turn
times the sum of s_j and s_0, and the phase by m times that. At M = 3,240
this stays below 2^-18 turn in every pass, half the rounding of the phase to
16 bits.

Each lane has its own twiddle generator, ``idft_twiddle``. Within the
quadrant given by the top two phase bits, the first octant is read from a
table of 64 entries at the centre of each step, (cos, sin) in 2^-16, and the
second octant reads the same table mirrored. The residual of at most half a
step (0.0061 rad) turns the entry to first order,

   cos' = 4 X - Y R + 8,   sin' = 4 Y + X R + 8   (in 2^-18)

with R the residual in 2^-17 rad from a 128-entry table, and both products
formed from the six radix-4 Booth digits of R with their rows cut below
2^-18. Entry t of the first table is

   (X, Y) = round(2^16 (1 - h^2/6) (cos a, sin a)),   a = (128 t + 64) 2^-16 turn,

with h = 128 pi / 2^16, the half step in radians. The factor 1 - h^2/6
cancels the mean growth of the first-order turn. For the low seven phase
bits rho, the residual is R = round(4 pi (rho - 64)). Both tables round half
up. In the second octant the turn goes the other way
and cosine and sine swap. The results, cut to Q14, are exact on the axes.
Against the exact twiddle at the 16-bit phase, the generator's error is at
most 6.2 x 10^-5 and 2.7 x 10^-5 RMS, most of it from Q14 itself. The
generator runs five cycles from the phase request to the multiplier
operands, and the pass control issues each request r + 1 cycles after the
read of its point. The last pass has K = 0 and multiplies by exactly 1.

Arithmetic and rounding
-----------------------

Inputs are 16-bit points. The butterflies work on exact integers, and the
radix-3 and radix-5 butterflies add the products of the constant multiplier,
so their outputs y_m carry four fraction bits of an input step. Radix 2 and
radix 4 are sums only. Radix 3 and radix 5 are in Winograd form, with
t = a1 + a2 and d = a1 - a2 for radix 3, and t1 = a1 + a4, t3 = a1 - a4,
t2 = a3 + a2, t4 = a3 - a2 for radix 5:

   radix 3:  y_0 = a0 + t,   y_1,2 = a0 - t/2 +- j K3(d)
   radix 5:  y_0 = a0 + t1 + t2,   e = a0 - (t1 + t2)/4,
             K = K5(t1 - t2),  P = P5(t3 - t4),  Q = Q5(t3),  R = R5(t4),
             y_1 = e + K + j (P + Q),  y_4 = e + K - j (P + Q),
             y_2 = e - K + j (P + R),  y_3 = e - K - j (P + R)

The constants are Q14 values, and a product is formed from the eight Booth
digits of the constant, each row cut below 2^-4 of an input step before its
sign is applied:

======== ========================= ========
Name     Value                     Q14
======== ========================= ========
K3       sqrt(3) / 2               14189
K5       sqrt(5) / 4               9159
P5       sin 36                    9630
Q5       sin 72 - sin 36           5952
R5       sin 72 + sin 36           25212
======== ========================= ========

The effective roots of unity are off by at most 1.7 x 10^-5, and a product by
less than 5/16 of an input step from its cut rows. Radix 2 forms y_1 with the
constant one, which is exact.

Ahead of the twiddle multiply each part of y_m is floored to three guard bits
below the output step after the pass shift, that is to 2^(shift - 3) input
steps, and held to 20 bits (plus or minus 65,536 output steps). Radix-2 and
radix-4 outputs lose nothing here, since no shift exceeds three. For radix 3
and radix 5 the floor errs by less than 1/8 of an output step per part, -1/32
to -1/16 on average by the shift. The twiddle turns that bias with its phase,
so it does not add up over a pass, and where the twiddle is one it vanishes in
the rounding, because half a step lies on the guard grid and flooring to it
before rounding half up changes no result. The floor adds 0.0026 output steps
squared of noise per output, 1.6% of one rounding.

The twiddle multiply uses three multipliers,

   re = (a + b) c - b (c + s),   im = (a + b) c + a (s - c)

with a + jb the floored output and (c, s) the Q14 twiddle. The generator
delivers c or s, c + s and s - c as 16-bit operands with a sign each, which
the quadrant sets. Each operand is Booth-coded into eight rows, and every row
is cut five bits below the output step, floored before its sign is applied.
Each part's 16 rows are reduced to a sum and a carry word in one stage, and
the two are added in the next, ahead of the rounding. The rows of (a + b) c
serve both parts. The cut rows err by less than 12/32 of an output step per
part, with a mean near zero, and add 0.002 output steps squared per output.

The lane's single rounding of the pass is in the instance ``u_round`` of
``idft_round`` in each lane. Half an output step is added to the rows as a
constant, so ``u_round`` cuts the five fraction bits of the 23-bit sum and
saturates the rest to 16 bits, in about 20 cells per part besides its output
register. Revision B changes only this instance, to round half to even: a sum
whose fraction bits are all zero is a tie, and its result's lowest bit is then
cleared. The half-up rounding of revision A has a bias of 2^-(shift + 1)
output steps on ties, which are frequent in radix-2 and radix-4 outputs with a
twiddle of one. The bias adds up coherently in the low output indices, where
it reaches about 20 LSB at M = 3,240 at the model's test level.

Against a floating-point inverse DFT of random inputs at RMS level 4,096, the
RMS error at M = 3,240 is 1.444 output steps, against 1.487 with the exact
twiddle multiply that the lane had before and 1.388 with exact butterflies and
twiddles and one rounding per pass. Over all 53 sizes the RMS error stays
within 9.5% of that last figure, the largest excess being at M = 1,536.

Cycle budget
------------

A transform of M points starts its first read 10 cycles after it starts,
while the pass control works out the digit weights and the phase steps. At 4
lanes, every pass but the last reads for M/4 cycles and the last pass for
8 ceil(ceil(M/16) / 2) cycles. With the gaps between passes and the last
write-back, the transform takes

   T(M) = 24 + sum over passes but the last of (M/4 + r + 8)
          + 8 ceil(ceil(M/16) / (LANES/2))

cycles from its start to the next transform's start, which is the symbol
period when symbols follow each other. The idle buffer needs about M + 10
cycles to unload the previous result and load the next symbol behind it. The
capture stream delivers a full carrier in 3,300 cycles, and every data symbol
also waits at its first allocated subcarrier while ``cfo`` computes its
common phase, so a data symbol takes 3,371 cycles when the transform is
shorter. For every size the period is T(M) or 3,371 cycles, whichever is
larger. The table gives T(M) from the model check, which the unit bench
confirms at M = 3,240.

===== =================== ========== ============= ====================
M     Passes              4 lanes    6 lanes       6 lanes, block
                                     as built      schedule (proposed)
===== =================== ========== ============= ====================
12    3, 4                46         46            46
60    5, 3, 4             94         94            94
300   5, 5, 3, 4          366        342           302
1,200 5, 5, 3, 4, 4       1,577      1,473         1,177
1,800 2, 5, 5, 3, 3, 4    2,788      2,636         1,888
2,916 3, 3, 3, 3, 3, 3, 4 5,200      4,952         3,512
3,072 4, 4, 4, 3, 4, 4    4,691      4,435         3,411
3,240 2, 5, 3, 3, 3, 3, 4 5,767      5,495         3,877
===== =================== ========== ============= ====================

At 4 lanes the largest period is 5,767 cycles, at M = 3,240, which is inside
the specification's 6,000.

Six lanes
---------

With ``LANES`` = 6 the unit as built uses the third pair in the last pass
only. In every other pass it runs the schedule of 4 lanes. Three pairs would
need three reads and three writes in eight banks every cycle, and the pair
structure above leaves only two free banks of each parity. The model also
checks a block schedule that does use the third pair. It takes two
neighbouring bases of the Gray walk together with a radix-3 digit other than
the pass digit, twelve word butterflies in four cycles of three, and pairs
them so that each cycle's three reads have the same parity and different
banks. A pass on the only radix-3 digit of a size falls back to two pairs.
This schedule is conflict-free for all 53 sizes and takes 3,877 cycles at
M = 3,240, but its address generation is not in the RTL.

Ports and handshakes
--------------------

============== ====== ===========================================================
Port           Dir    Function
============== ====== ===========================================================
``clk``        in     ``clk_core``, gated inside the unit
``rst_n``      in     Synchronized core reset, active low, used synchronously
``test_mode``  in     Test enable of the unit's clock gate
``load_start`` in     Start of a symbol, with ``cfg_*``, held until taken
``cfg_m``      in     M
``cfg_radix``  in     IDFT_RADIX bits 15:0
``cfg_passes`` in     IDFT_RADIX bits 19:16
``cfg_shift``  in     IDFT_SHIFT
``cfg_aux``    in     IDFT_AUX1 and IDFT_AUX0, bits 31:0 used
``cfg_tag``    in     Symbol tag, returned with every point of the symbol
``load_ready`` out    Start or point may be taken
``load_valid`` in     Point on ``load_data``
``load_data``  in     Point, frequency order
``out_valid``  out    Point on ``out_data``
``out_data``   out    Point, storage order
``out_index``  out    Output index n of the point
``out_last``   out    Last point of the symbol
``out_tag``    out    Tag of the symbol
``out_ready``  in     The point may be taken
``busy``       out    A symbol is loading, loaded, transforming or unloading
============== ====== ===========================================================

A symbol begins with ``load_start``, which is taken in a cycle where
``load_start`` and ``load_ready`` are both high and no symbol is loading. The
configuration is copied in that cycle. ``load_start`` must stay high, with the
configuration, until it is taken. Its points then follow, one in each cycle
where ``load_valid`` and ``load_ready`` are both high, in frequency order,
with gaps allowed. ``load_valid`` is ignored before the start is taken, and
``load_start`` is ignored while a symbol is loading. After the symbol's M-th
point, ``load_ready`` stays low for a few cycles, until the symbol's last word
is written.

Before a start, ``load_ready`` is high when the buffer that loads next holds
no symbol. During a load it is low while the word of the next point lies in a
row that the unload of the same buffer has not finished.

Each output point moves in a cycle where ``out_valid`` and ``out_ready`` are
both high. ``out_data``, ``out_index``, ``out_last`` and ``out_tag`` hold while
``out_ready`` is low.

Load and unload in the idle buffer
----------------------------------

The buffers are used in turn. A symbol loads into one buffer, is transformed
there as soon as the pass control is free and that buffer's previous result
has left, and its result unloads from the same buffer while the next symbol
but one loads into it. The unload reads one word every other cycle, in
storage order, and the load writes its words in the cycles between, so the
two never meet on a bank. Sizes and bank mappings of the two symbols can
differ, so the load holds back at row granularity. A word is written only
into a row whose words the unload has all read. The unload therefore always
stays ahead, and a stall of ``out_ready`` stalls the unload and, once the load
reaches the unload's row, the load behind it. No point is overwritten before
it is read. The output queue holds four points.

Reset and clock gating
----------------------

A core reset returns the unit to empty and idle. It drops the symbol that is
loading, the symbols in both buffers and the result that is unloading, and
the next symbol starts in buffer 0. ``load_ready`` and ``out_valid`` are low
while ``rst_n`` is low. The memories keep their contents, which no later
symbol reads before writing. The clock gate's enable is ``busy``,
``load_start`` or ``load_valid``, and the gate is also open while ``rst_n`` is
low (from the second cycle of a reset), so the unit's clock runs through a
reset and from the first cycle of a load.

Implementation
--------------

The 16 macros are the instances ``u_buf0_bank0`` to ``u_buf0_bank7`` and
``u_buf1_bank0`` to ``u_buf1_bank7`` of ``sram_256x64`` in ``idft``, with the
macro itself at ``u_bufX_bankY/u_macro``. The lanes are ``g_lane[0].u_lane``
to ``g_lane[3].u_lane``, each with its rounding instance ``u_round`` and its
twiddle generator ``u_twiddle``. The pass control is ``u_sequencer``. It
registers each step it reads and the step it writes back, and the bank
enables and rows follow from those two registers. Read data reaches the
lanes, and write data the banks, over one bus per half of a buffer (banks 0
to 3 and 4 to 7), since the two pairs always use different halves.

The sequencer asserts that no bank is used twice in a cycle. The assertion is
for simulation, and synthesis must drop it (``chformal -remove`` in Yosys).

The cell counts below are from a quick synthesis of each module alone (Yosys
``synth`` and ``abc`` with the ASAP7 RVT SS Liberty, the macros as black
boxes, ``tests/idft/synth.sh``), and are estimates. The bank ports are the
remainder of the whole unit after its parts, since the whole unit is
synthesized flat.

=================================== ========== ========
Part                                Before     Now
=================================== ========== ========
Lane, without its generator, each   26,485     9,297
Twiddle generator, each             5,413      2,007
Pass control ``idft_sequencer``     6,483      4,528
Load and unload                     3,446      3,446
Bank ports, read select and states  6,526      4,016
IDFT at 4 lanes                     144,047    57,206
=================================== ========== ========

The size estimate of the slice architecture allows 5,000 cells per lane, 2,000
per twiddle generator and 4,000 for the pass control and the bank interfaces,
32,000 in all. The unit is about 1.8 times that. In a lane, the butterfly
takes about 6,000 cells (1,500 of them the constant multiplier, about 700
registers and 1,000 cells of their load selects), the twiddle multiply with
its pre-sum, carry-save stage and rounding about 3,300.

Mapped as the flow maps it (Booth multipliers, Kogge-Stone adders, all three
threshold flavours, no weak cells), each module alone meets the 1 ns clock at
SS unplaced after ``repair_design`` and ``repair_timing``
(``tests/idft/stage.sh``). The lane's longest stages are the constant
multiplier, the twiddle multiply's pre-sum and the output sum, at 972 ps with
7.7% of its cells SLVT. The whole unit, mapped flat, misses by 8 ps
(979 ps), on the pre-sum of one lane, which ``abc`` maps there as a ripple
adder. No placed timing of the unit has been run.

Verification
------------

The model check runs the cycle schedule of every size at 4 and 6 lanes, and
the block schedule, through a model of the two buffers. It fails when any bank
is used twice in a cycle, when a word is read before the previous pass wrote
it or is not read and written exactly once per pass, when a read-to-write
latency exceeds 14 cycles, when the accumulated twiddle phase differs from its
definition, or when the schedules give different results. It compares the
result with a floating-point inverse DFT of random inputs of RMS level 4,096
and checks these bounds:

* the largest error against the worst case
  sum over p of e_p x product over q > p of (r_q / 2^shift_q), with
  e_p = ((r_p - 1) A_p d_bf + r_p A_p d_tw + c_p) / 2^shift_p + f + t + 0.71,
  where A_p is the largest magnitude entering pass p, d_bf the largest error
  of the butterfly's roots of unity, d_tw the largest twiddle error including
  the phase errors, c_p the constant products' cut rows, f the floor to the
  guard bits, t the twiddle multiply's cut rows, and 0.71 LSB the rounding of
  a complex output,
* the RMS error against 1.5 times the RMS that the rounding noise of 1/6 LSB^2
  per output, the lane's other noise and the coefficient errors give through
  the later passes, whose power gain is r_q / 4^shift_q,
* the RMS error against 1.1 times that of the same passes with exact
  butterflies and twiddles and one rounding per pass, half up to 16 bits.

With the bank function's digit-sum term removed (``--break-bank``), 27 sizes
fail with banks used twice. With ``--revision B`` the model rounds half to
even, and the mean error of each part must also stay within 0.1 output step
at every size. ``--revision B --half-up`` keeps revision A's rounding under
that bound, and every size fails it. The unit bench runs the RTL against the
model's results, bit for bit, and asserts the same bank rule.

The unit bench also loads three noise-free QPSK symbols (M = 48, 1,200 and
3,240) whose transform is their points at the unit scale, so that the EVM
against the QPSK decision is the unit's own error. The bench sums each
output's error from the RTL's outputs and compares the sums with the model's
for the revision's rounding, and ``make_vectors.py`` refuses symbols whose
half-up mean error is below 0.25 output step or whose half-to-even mean
error is above 0.1. ``tests/idft/run.sh`` uses revision A's rounding, and
revision B's test patch switches it.

======================================== ======================================
Check                                    Result
======================================== ======================================
Model check, 53 sizes, 4 and 6 lanes     Pass, largest error 32.3 LSB against
                                         a bound of 378 LSB and RMS error
                                         1.444 LSB at M = 3,240
Model check with ``--break-bank``        Fail, 27 sizes
Model check, ``--revision B``            Pass, largest error 3.8 LSB and RMS
                                         error 1.294 LSB at M = 3,240, mean
                                         error -0.055 to +0.014 LSB per part
Model check, ``--revision B --half-up``  Fail, 53 sizes, mean error +0.270 to
                                         +0.461 LSB per part
Unit bench, clean QPSK symbols           Revision A's RTL: EVM 0.0268%,
                                         0.0316% and 0.0392% at M = 48, 1,200
                                         and 3,240, mean error +0.29 to +0.46
                                         LSB, as the half-up model gives (half
                                         to even: 0.0106%, 0.0225%, 0.0343%,
                                         -0.06 to +0.01 LSB)
Unit bench, 4 lanes, 24 symbols          Pass, bit-exact, 5,767 cycles per
                                         symbol at M = 3,240 back to back
Unit bench, 6 lanes, 24 symbols          Pass, bit-exact, 5,495 cycles
Twiddle generator, 65,536 phases         Pass, bit-exact
======================================== ======================================

The bench covers M = 12, 24, 36, 48, 60, 120 (with saturated outputs), 216,
300, 960, 1,536, 1,800, 2,916, 3,072 and 3,240, gaps in the load, random
backpressure on the output, and a core reset in the middle of a transform.
The same script also runs the shared sine and cosine generator over all
65,536 phases. The bank timing of the macros, the gate-level netlist and the
clock gate's timing are not covered.
