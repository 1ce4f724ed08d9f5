# signals on M2 to M7, as the platform routes; M1 holds only the cells' own pins
set route_bottom_layer M2
set route_top_layer M7
set route_clock_bottom_layer M4

# global-route capacity held back for the detailed router, by layer. r09 (a flat 0.25) left M2 and
# M3 at 25% usage and M4 to M7 at 2 to 14%, and detailed routing's first iteration then found 35,040
# violations, mostly end-of-line and short markers on M2 and M3 among the cells' pins: more of M2
# and M3 is held back so that the global route lifts longer wires to M4 and M5
set route_adjustments {M2 0.6 M3 0.5 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# repair at global route
set grt_setup_margin 0

# slew and capacitance margins (percent) of the repair at global route: r13's routed design kept
# the 23 slew misses that the global route's report had shown after repair (400 against 405 ps
# extracted, on a flop's output with 19 loads), and r14's repair left 4 pins at 329 ps
set grt_slew_margin 10
set grt_cap_margin 10

# hold margin (ps) of the repair at global route: r15's repair left +1.6 ps on the global route's
# estimates, and the routed extraction then read -12.5 ps on 251 endpoints. Sign-off's 25 misses at
# FF were scan inputs fed straight from a flop, whose slack is the skew between two leaf nets
set grt_hold_margin 10

# setup repair at global route by sizing, threshold and pin swaps alone, bounded: in r06 the full
# set of moves had not finished its first iteration after 30 minutes on 867 failing endpoints, and
# in r11's ECO these moves alone took setup from -103.7 to -85.5 ps in under two minutes
set grt_setup_iterations 100
set grt_repair_tns_percent 10

# hold repair at global route, bounded by passes and buffers: in r09 it took the total from -14.3 ns
# to -0.85 ns in 1,600 passes (about 20 minutes), then inserted buffers for 800 more without
# moving it; -max_iterations does not bound hold repair, -max_passes does. Hold buffers inserted
# here are routed with everything else, where the ECO would route them again in its own pass
set grt_hold_repair 1
set grt_hold_passes 1600
set grt_hold_buffer_percent 4

# endpoints that the hold repair leaves below its margin: a buffer in front of each, for at most
# this many rounds and endpoints a round (a test on r18's tree left u_idft.result_tag[1][4]'s scan
# input at -28.5 ps through 490 passes)
set grt_endpoint_rounds 3
set grt_endpoint_limit 50
set grt_endpoint_buffer BUFx2_ASAP7_75t_R

# detailed routing stops after this many iterations if markers remain. In r11 the count fell from
# 27,088 to 2,459, 1,255 and 27 in four iterations, and then stayed at 14 through twelve more of two
# to three minutes each; markers left after six go to the ECO stage, whose own routing pass works
# on them again
set droute_iterations 6

# filler cells, decaps first, in each threshold flavour: the placer fills a gap only with a cell of
# its neighbours' implant (DPL-0050 with RVT fillers alone beside LVT cells)
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# scan enable stays free in repair so that shift paths get hold repair; test_mode keeps its functional
# value, since free it sends the reset pins past their synchronizers to every register
set repair_free_ports scan_en
