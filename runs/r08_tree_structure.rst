Run r08: why the clock tree was 650 ps deep
==========================================

RTL of commit 6276fc0 (the RTL of r07), placed at eight threads; the tree stage
was then run four times on that placement with the tree scripts as they were
being changed. None of these trees went further. The figures are at SS with
the flow's placement estimate (clock wires on M5).

Placement at eight threads read -95.5 ps (r07, the same RTL, read -76.2 ps):
placement of this design moves by some 20 ps with the thread count.

What the deep tree was made of
------------------------------

The clock path of a lane register in the first tree (the flow of r06 plus
clock-gate copies, below) shows where the delay came from::

    clk_core input and its buffer            70 ps
    three levels of the free tree           110 ps   (BUFx16f)
    delay buffers of the tree builder       200 ps   (delaybuf_*: 9 in series)
    ICGx1 driving a tree's top buffer        87 ps
    delay buffers again                      80 ps
    three levels under the gate             100 ps

The tree itself is four or five buffers deep. Most of the 645 ps mean arrival
is the tree builder's latency balancing: 281 delay buffers, each about 20 ps,
in chains of up to 19. It balances whole sub-trees (one per clock gate) by an
estimate made before legalisation, and it missed: by chain of gates, the mean
arrivals ran from 546 ps (emis_acc) to 727 ps (seq, cap_if, small sub-trees
given 19 delay buffers), 180 ps apart. Two gates of synthesis (Yosys's
clockgate on enable registers) sit under most of the RTL's unit gates, so
7,141 of 16,334 registers are two gates deep; their unpadded arrival, about
590 ps, sets the target that everything else is padded to.

The four trials
---------------

========================================  ===========  =========================  ==============
Tree                                      Mean (ps)    Spread                     Buffers added
========================================  ===========  =========================  ==============
1. gate copies (at most 400 sinks each)   645.0        546 to 727 by chain        281 delay
2. and every gate as ICGx4 (LVT)          531.6        470 to 600 by chain        214 delay
3. own balancing, step 15 ps, target      1010.2       overshot (see below)       2,580
   taken again each round
4. own balancing, target fixed, step      567.3        526 to 600 by register     542
   measured after the first round
========================================  ===========  =========================  ==============

Gate copies: a unit's gate drives every register of the unit, spread over much
of the core (the IDFT's 2,600 over the lanes region). The tree stage now splits
a gate with more than 400 sinks into copies by k-means on the sink locations,
each with the same clock, enable and test enable. Alone this changed little
(645 ps), since the balancing, not the gates' trees, made the depth.

ICGx4: the gates drive a tree's top buffer, and an ICGx1 took 87 ps to do so.
All 233 gates swapped to ICGx4_ASAP7_75t_L (the same function) took the mean to
531.6 ps. The option -delay_buffer_derate 0 did not stop the tree builder's
balancing (214 delay buffers were still added).

Own balancing (flow/balance.tcl): the tree builder's delay buffers are taken out
and chains of BUFx4 are put in front of each branch for its need, counted from
the latest register arrival, highest in the tree first. The third trial counted
a chain buffer at 15 ps where it measures 31 ps, and took the target again from
the padded tree each round, so it ran away. The fourth fixes the target at the
unpadded tree's latest arrival (581.9 ps), counts 25 ps in the first round and
the measured 31 ps after. It left the registers between 526 and 600 ps (mean
567.3 ps): a wider total than trial 2's mean but 74 ps from the earliest
register to the latest, against 130 to 180 ps between branches before.

Before any repair, the fourth tree read -212 ps setup and -391 ps hold, with the
slew limit broken (up to 916 ps) on the enable and test-enable nets that the
gate copies had stretched across the core; the repair after the tree buffers
those.

What went into the flow: gate copies, ICGx4, own balancing (flow/clone_gates.tcl,
flow/balance.tcl, flow/settings/cts.tcl). The SRAMs' join to the tree was changed
afterwards, in r09.
