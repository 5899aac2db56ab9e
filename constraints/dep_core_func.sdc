# dep_core functional mode

set mode func
source constraints/common.sdc
source constraints/dep_core.sdc
