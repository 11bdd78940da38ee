# Hortensia-IBT timing views

# Use this file only for the timing models. It gives no port a driving cell, because the model would
# count that cell's delay into every arc on top of the driver that the top level times itself.
source constraints/clocks_func.sdc

# Leave scan_en and test_mode free, so that the models keep the shift arcs of the scan ports
source constraints/crossings.sdc
