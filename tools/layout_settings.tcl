# Layout tool settings

# Keep every port buffer through later repairs
# Repairs otherwise move loads off a port's buffer, and sign-off wants one at each port.
set_opt_config -keep_port_buffers 1

# Price power in sizing and give slack beyond the margins back for it
# At 714 ps repair upsized 1,400 scan flip-flops to x2 to x4, at 1.5 to 3 uW each
# against 1.1 uW for x1, and swapped the thresholds of most cells, and the routed
# layout drew 60.5 to 60.8 mW under the workload against the budget of 59.0 mW.
set_opt_config -spend_slack 1 -keep_sizing_vt 1
