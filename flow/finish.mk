# Finishing settings

export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl
