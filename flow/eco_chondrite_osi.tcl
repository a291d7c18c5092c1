# chondrite_osi: settings of the ECO on the routed top (eco.tcl)

# Slew buffers stand at the nearest row point within this reach of their
# place along the net's route. The outline test that stood before moved the
# first of two buffers on slice 1's cfg_rdata_s[20] 84 um along its route
# (the route runs up slice 0's east channel within 1 um of the slice's
# outline), and the second then drove 183 um: 358.9 ps of slew at SS in
# signoff (runs/20). On the same route the row test puts them 100 and
# 200 um along it, each within 2.4 um of its route point (runs/21).
set eco_slew_row_reach 12.0

# Clock balance of the top's register groups on the routed clock
# (clock_balance.tcl). The window is in ps after the slice pins' mean
# arrival at SS. On the layout of runs/24 the slice pins' mean came at
# 265.3 ps in the balance and the slices' own flops at 421.4 to 493.2 ps
# in flat timing at SS, that is up to 228 ps after it; the top's register
# groups on the spines (n0r to n7r) stood at 397.8 to 412.9 ps, so that the
# skew across the hierarchy read 101.0 ps at SS against 100 ps. The window
# ends at the slices' latest flop and begins 88 ps below it, so that the
# top's registers stay within 88 ps of the slices' latest flop, against the
# 100 ps limit at SS wherever the groups fit (flat timing read the spine
# groups about 6 ps earlier than the balance did on runs/24).
set clock_balance_window {140.0 228.0}
# Columns first: fine cells at the foot of each early column, so that the
# eight slice pins span the least that whole cells allow (on the routed
# top of runs/20: 236.7 to 265.0 ps at SS before, 255.4 to 265.0 ps after,
# with one cell in each of columns 4 to 7; runs/21)
set clock_balance_columns 1
# Setup slack that a moved group or column keeps on every path it launches (moved
# later) or captures (moved earlier), for the ECO's new route
set clock_balance_guard 10.0
# Output ports count among the slew endpoints, and their nets get buffers
# along the route to the port. The scan outputs scan_out[32] to [38] are
# pins on the west edge driven from the chains' ends in the east half of
# the die; unbuffered, their wires reached up to 3,048 ps of slew at SS
# (scan_out[38], about 700 um from its driver, runs/21), where no limit of
# Liberty or the SDC applies.
set eco_slew_ports 1
