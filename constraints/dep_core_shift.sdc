# dep_core scan shift mode

set mode shift
source constraints/common.sdc
source constraints/dep_core.sdc
