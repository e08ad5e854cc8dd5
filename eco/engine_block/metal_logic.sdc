# The change's logic is built from spare cells of x1 drive: no net has more than four loads,
# and each part is built for speed, since its paths cross islands of spares.
set_max_fanout 4 [current_design]
set_max_delay 150 -from [all_inputs] -to [all_outputs]
