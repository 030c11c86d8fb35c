# ==========================================================================
# mend.tcl  The flow's diode repair on a database
# ==========================================================================
#
# Runs the procedures that the antenna stage and the ECO steps call after
# an edit (flow/macro_diode_repair.tcl) on a database: a diode at each SRAM
# target without one on its net, legalized with the other cells locked.
#
#   MEND_INPUT   database
#   MEND_OUTPUT  database written

source flow/kit.tcl
source flow/settings.tcl
source flow/macro_diode_repair.tcl

read_db $::env(MEND_INPUT)
set added [repair_macro_diodes $antenna_diode macro_antenna_mend_ stdout]
legalize_macro_diodes $added
global_connect
write_db $::env(MEND_OUTPUT)
