# ----------------------------------------------------------------------
# core_period.sdc    Functional core clock period
# ----------------------------------------------------------------------

# 150 MHz grade. The crossing, asynchronous-input and level-output
# bounds of every mode follow this value.
set core_period 6.667
