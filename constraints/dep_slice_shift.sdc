# dep_slice scan shift mode

set mode shift
source constraints/common.sdc
source constraints/dep_slice.sdc
