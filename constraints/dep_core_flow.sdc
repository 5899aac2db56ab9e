# dep_core flow constraints

set mode func
set test_pins_free 1
source constraints/common.sdc
source constraints/dep_core.sdc
