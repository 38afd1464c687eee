set core_period 941
source constraints/pfc_part/clocks.sdc
source constraints/pfc_part/drivers.sdc

# The port budgets are left out, so every output is an untimed endpoint.
