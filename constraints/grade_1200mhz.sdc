# Carnation-CP speed grade: the core period in ps, which func.sdc and off.sdc
# read after this file
set core_period 833
