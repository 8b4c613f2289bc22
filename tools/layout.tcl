# Options of laypnr's commands beyond OpenROAD's, for the flow's scripts

# Setup repair rebuilds no cone of logic, so that the clamps and the port
# buffers stay as built (R12)
set setup_repair_options {-skip_remap}

# Hold repair on the routed database moves no cell that stands
set routed_repair_options {-skip_cell_moves}

# Extraction for timing
set timing_extraction_options {-for_timing}
