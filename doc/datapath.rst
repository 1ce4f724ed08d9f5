Datapath arithmetic
===================

Every unit computes with integers, and the reference model repeats each
operation bit for bit. The functions named here (``round_shift``,
``cmul_round``, ``sincos``, ``angle``, ``saturate``) are those of the model's
shared numerics module, and the RTL implements the same definitions.

Formats
-------

A subcarrier or point is 16-bit I and 16-bit Q in two's complement, with I in
bits 15:0 and Q in bits 31:16 of its 32-bit word. Phases are unsigned 16-bit
fractions of a turn (65536 is one turn), and a signed phase uses the same
scale. The constellation's unit scale at the IDFT output is 4096, so a point
of unit power has a magnitude of 4096.

``round_shift(v, s)`` is an arithmetic right shift by ``s`` with round half
up, that is ``(v + 2^(s-1)) >> s``. ``cmul_round(a, b, s)`` is the exact
complex product ``a * b`` with each part then passed through
``round_shift(., s)``. ``saturate(v, 16)`` clamps to -32768 to 32767.

Sine and cosine
---------------

``sincos(p)`` gives ``(cos, sin)`` of the phase ``p`` at an amplitude of
32767. The phase plus 1/8 turn selects the quadrant from its two top bits,
and the remaining 14 bits, less 1/8 turn, give a residual angle within
+-1/8 turn. Sixteen CORDIC rotations then run on 20-bit x and y with two
guard bits, starting from x = 79593 and y = 0, with an angle accumulator of
2^-20 turn and the table ``round(atan(2^-i) / 2 pi * 2^20)``. Stage i adds or
subtracts ``y >> i`` and ``x >> i`` as the sign of the accumulator says
(floor shifts). Each part then rounds half up by two bits, saturates at
+-32767, and is swapped and negated for the quadrant. The largest error is
3.7 LSB. The same module serves the DMRS generator, the channel estimator,
the equalizer and the IDFT twiddle generators.

Angle
-----

``angle(c)`` gives the phase of the complex value ``c`` as a signed 16-bit
phase. Both parts are shifted together, left or right, until the wider one
fills exactly 21 signed bits. A value with x < 0 lies in the left half-plane,
is negated, and starts its accumulator at half a turn. Sixteen CORDIC
vectoring stages then drive y towards zero with the same table. A stage with
y >= 0 turns clockwise and adds its table entry, and any other stage turns
counter-clockwise and subtracts it. Every right shift floors, in the scaling
and in the stages. The accumulator rounds half up from 2^-20 to 2^-16 turn. The zero vector gives a fixed, meaningless phase.

DMRS sequence
-------------

The DMRS occupies allocation subcarriers ``j = 2n + comb`` for
``n = 0 .. M/2 - 1``, where ``comb`` is the comb offset of the slot. Its
local sequence is ``r(n) = sincos(psi(n))``, with ``psi`` computed for each
DMRS symbol from that symbol's own fields.

* With ``TABLE`` set (sequences of fewer than 36 elements), ``psi(n)`` is
  entry n of the symbol's phase table shifted left by 4 bits.
* Otherwise ``psi(n) = (n * CS - round_shift(t(n) * RECIP, 11)) mod 2^16``,
  where ``t(n) = Q * m (m + 1) / 2 mod NZC`` for ``m = n mod NZC``, and
  ``RECIP = round(2^27 / NZC)``. The hardware keeps ``t`` by two modulo
  accumulators: for each next element ``u = (u + Q) mod NZC`` and then
  ``t = (t + u) mod NZC``, both starting at zero. Both return to zero at
  ``m = NZC`` because NZC is an odd prime, so no separate index is kept.

Software writes ``Q`` (the Zadoff-Chu root), ``NZC``, ``RECIP`` and ``CS``
(the cyclic shift, in turns per element) as TS 38.211, clause 5.2.2, gives
them for the allocation.

Despreading and correlation
---------------------------

For each DMRS subcarrier, ``Z = saturate(cmul_round(Y, conj(r(n)), 15))``,
part by part. ``Z1(n)`` comes from the first DMRS symbol and ``Z2(n)`` from
the second. Their correlation is the exact sum
``C = sum over n of Z2(n) * conj(Z1(n))``, held in 44-bit signed parts, and
the phase between the two DMRS symbols is ``phi = angle(C)``.

Channel estimate and weights
----------------------------

On the comb, with ``rot = sincos(-phi mod 2^16)``,

* ``Z2r = cmul_round(Z2(n), rot, 15)``, not saturated,
* ``H(2n + comb) = saturate(round_shift(Z1(n) + Z2r, 1), 16)``, part by part.

An empty-comb subcarrier takes ``round_shift(H(j - 1) + H(j + 1), 1)`` part
by part. At the first or last subcarrier of the allocation only one
neighbour lies inside it, and that neighbour is copied. Nothing outside the
allocation is read.

The zero-forcing weight of each allocation subcarrier follows from
``D = Hi^2 + Hq^2``. If ``D`` is zero the weight is zero. Otherwise:

#. ``e = bitlength(D) - 16``, and ``m = D >> e`` (or ``D << -e``), so that
   ``2^15 <= m < 2^16``,
#. ``R = floor(2^31 / m)``, which lies in ``(2^15, 2^16]``,
#. ``P = GAIN * R``,
#. ``Wi = saturate(round_shift(P * Hi, 21 + e), 16)`` and
   ``Wq = saturate(round_shift(-P * Hq, 21 + e), 16)``.

This is ``W = 2^24 * c * conj(H) / |H|^2`` with ``c = GAIN / 2^14``. For an
output at unit scale, software sets ``c = 2^S * beta / sqrt(M)``, where
``S`` is the IDFT's total shift and ``beta`` the DMRS amplitude relative to
the data.

Common phase and equalization
-----------------------------

A data symbol at position ``l`` in the slot takes the common phase
``theta(l) = round_shift(phi * (l - L1) * GAP_RECIP, 16) mod 2^16``, where
``L1`` is the position of the first DMRS symbol and ``GAP_RECIP =
round(2^16 / (L2 - L1))``. With ``rot = sincos(-theta(l) mod 2^16)``, each
allocated subcarrier gives

* ``Yr = cmul_round(Y, rot, 15)``, not saturated,
* ``X = saturate(cmul_round(Yr, W(j), 12), 16)``, part by part,

and ``X`` is loaded into the IDFT in allocation order ``j = 0 .. M - 1``.

IDFT
----

The IDFT returns ``x(n) = sum over k of X(k) e^(+j 2 pi k n / M)``, scaled by
``2^-S``. Its passes, storage order, twiddles and the single rounding at each
lane output are specified in the IDFT section.

EVM decisions
-------------

Each axis value ``v`` of a point is decided on its own. With the step ``D``
and the number of levels ``K`` of the slot's modulation,

=========== ====== ===
Modulation  ``D``  K
=========== ====== ===
QPSK        2896   1
16QAM       1295   2
64QAM       632    4
256QAM      314    8
=========== ====== ===

``k = min(floor(|v| / (2 D)), K - 1)`` and the reference is
``(2k + 1) * D``, negated where ``v`` is negative. The steps are
``round(4096 / sqrt(2))``, ``round(4096 / sqrt(10))``,
``round(4096 / sqrt(42))`` and ``round(4096 / sqrt(170))``.

In revision C the slot's mode bit selects pi/2-BPSK, in which a point has
only the two legal values of its modulation symbol index (TS 38.211, clause
5.1.1). That index is the output index ``n`` of the point (``out_index`` of
the IDFT section), because the IDFT returns the modulation symbols of a data
symbol in the order that transform precoding took them. M is a multiple of
12, so ``n`` has the parity of the standard's index counted over the slot.
The decision tests the exact 17-bit sum or difference of the point's parts
``i`` and ``q``, and it uses the QPSK step whatever ``MOD`` holds.

======= ============== ==================== ================
``n``   Test           Reference if true    Otherwise
======= ============== ==================== ================
Even    ``i + q >= 0`` (2896, 2896)         (-2896, -2896)
Odd     ``q - i >= 0`` (-2896, 2896)        (2896, -2896)
======= ============== ==================== ================

The odd references are the even ones turned by 90 degrees. A QPSK decision
turned by 90 degrees is still the QPSK decision and cannot be used. For
example, an even point sent as (1, 1) / sqrt(2) and received as (0.9, -0.1),
that is (3686, -410), has ``i + q = 3276`` and takes the reference (2896,
2896), an error power of 11,553,736 (0.689 of unit power). A QPSK decision
takes (2896, -2896) and gives 6,804,296 (0.406), so the EVM would read too
low on noisy signals. The same point turned by 90 degrees at an odd index,
(410, 3686), gives the same two figures.

The error power of a point is ``ei^2 + eq^2`` with ``e = v - reference``, and
its reference power is the reference's squared magnitude. A symbol's error
and reference sums are exact and fit 48 bits, as do the slot's. A symbol's
peak error is its largest error power, and its peak index is the output
index of that point, the smallest index where several points share the
largest value.

In pi/2-BPSK a part can lie on the other side of zero from its reference, so
a part of the error reaches 35,664, while it stays below 2^15 in the other
modes. The error power of a point is still below 2^32, so the peak field and
the 48-bit sums hold it.

In-band emission
----------------

Every carrier subcarrier of every symbol of the slot, DMRS symbols included,
adds ``I^2 + Q^2`` to its resource block's sum. A slot's sum for each
resource block is exact and fits 42 bits.
