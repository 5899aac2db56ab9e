# dep_slice flow constraints

set mode func
set test_pins_free 1
source constraints/common.sdc
source constraints/dep_slice.sdc
