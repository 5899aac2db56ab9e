# dep_core flow constraints

set mode func
set test_pins_free 1
source constraints/common.sdc
source constraints/dep_core.sdc

# The flow's repairs split every data net of more than 32 loads. On run 39's
# routed core two select nets of 103 and 56 inputs, repaired at global route
# to 211-273 ps at FF, read up to 350.5 ps routed (limit 320 ps) behind
# 116 ps of resistive wire to their far pins; the global-route estimate was
# 1.3 to 1.8 times short on every such net. The sign-off SDC sets no fanout
# limit.
set_max_fanout 32 [current_design]
