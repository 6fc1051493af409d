# Port budgets count from the clock arrivals on these wires, so the constraints are read again after them.
# That read sets the output loads anew, which the timer takes only with the parasitics read once more.
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
