Run r10: placement of the lanes' select copies
=============================================

RTL of commit 68e4811, which adds to r09's RTL the IDFT lanes' output-sum
selects registered one-hot in three kept copies. Synthesis, floorplan,
placement and the tree stage at eight threads with the flow of that commit,
as CI runs them.

=================================  ============  ============
Figure (SS setup, FF hold)         r09           r10
=================================  ============  ============
Cells at synthesis                 108,667       108,414
Setup WNS, ideal clocks            -64.9 ps      -60.8 ps
Setup TNS                          -14.46 ns     -2.78 ns
Failing setup endpoints            470           216
Hold WNS at FF, ideal clocks       -17.9 ps      -17.7 ps
=================================  ============  ============

By unit::

    unit        failing  worst_ps     tns_ps  worst_endpoint
    (ports)           1     -38.6      -38.6  cap_tready
    u_cap_if          1      -3.8       -3.8  u_cap_if.ready$_SDFF_PN0_/D
    u_idft          215     -60.8    -2736.8  u_idft.g_lane[0].u_lane.r[20]$_DFF_P_/D

The select copies took the lanes' total negative slack down by a factor of
five. The worst paths are now the lanes' butterfly registers (``r``, ``p``,
``q``, ``k``), and ``cap_tready`` reads -38.6 ps, against -64.9 in r09,
without any change to its path. The placed target (-50 ps) is still missed.

The tree stage ran to the end on this RTL as on r09's: three rounds of
balancing (947 chain buffers), a mean register arrival of 566.9 ps at SS,
SRAM leads of 60.3 to 84.3 ps and the 16 IDFT banks within 24.0 ps. Its
repair and the later stages were not run.
