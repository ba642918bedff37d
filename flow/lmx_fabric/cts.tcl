# Block clock tree hook

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FABRIC_SDC)

# Free the hold buffers, which the platform's xp pattern bars
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# Repair the worst setup paths only. A repair of every endpoint's total ran
# for three hours at -121 ps on the first clock tree run without converging.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 10 -max_iterations 3000 -verbose

# Legalise
detailed_placement
check_placement -verbose
