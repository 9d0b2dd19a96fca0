# Landfall-MPL on ASAP7 (ps, fF): constraints for the flow
source constraints/asap7/landfall_clocks.sdc
source constraints/asap7/landfall_ports.sdc
source constraints/asap7/landfall_scan.sdc

# Test controls
# test_mode and scan_en stay free in the flow, so that placement and repair
# also see the shift paths. The signoff modes hold them by case analysis.
# They change only between shift and capture, and the tester holds them for
# a whole shift cycle, so one shift period bounds their paths, and their hold
# checks stand.
set_max_delay 10000.0 -from [get_ports {test_mode scan_en}]

# Scan input hold margin
# Sign-off read the hop from scan_in[1] to the head of chain 1 18 ps worse
# than the flow's estimate at global route (ASAP7 run 2: +12.0 ps in the
# flow, -6.3 ps at sign-off's SS corner), since the reference register at
# the mean clock arrival moves once hold buffers and routing are in. The
# flow alone therefore counts the scan inputs' earliest arrival 20 ps before
# the budget that sign-off checks, so that its hold repair leaves that much
# more on these hops. Sign-off's modes read the scan inputs at 0.
set_input_delay {*}$test_clock -min -20.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$head_clock -min -20.0 [get_ports {scan_in[0]}]
