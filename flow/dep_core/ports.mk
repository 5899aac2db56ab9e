# dep_core port registers

# The sample and basis ports are registered next to their pins, and their
# registers must stay within reach (um) of them
export SAMPLE_PORTS = sample*_valid sample*_data*
export BASIS_PORTS = basis*_valid basis*_data*
export PORT_REGISTER_REACH = 10
