# dep_slice ECO

# The I/O change moves only core pins and budgets, so the slice's routed
# database is reused as it is and this script changes nothing.
puts "eco: dep_slice unchanged"
