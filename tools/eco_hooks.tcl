# Options of laypnr's own for the kit-update ECO

# Repair resizes and buffers but moves no cell that it leaves as it was, so that the
# frozen placement stays where the repair has no reason to touch it.
set eco_repair_options {-skip_cell_moves}
