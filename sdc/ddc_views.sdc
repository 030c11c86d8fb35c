# ==========================================================================
# ddc_views.sdc  Functional constraints for the block's timing models
# ==========================================================================

# The functional clocks, budgets and exceptions are taken as they are, but
# set_driving_cell is held back while they are read. A timing model would
# count the driver into every input arc, and the chip supplies its own.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}

source sdc/ddc_func.sdc

rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
