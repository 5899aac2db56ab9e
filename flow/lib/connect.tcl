# Supply connections

# Connect the supply pins of cells that the placer and the resizer added
global_connect
