# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
