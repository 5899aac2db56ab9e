# dep_slice functional mode

set mode func
source constraints/common.sdc
source constraints/dep_slice.sdc
