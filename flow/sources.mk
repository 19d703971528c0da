# Jackfruit-FP RTL sources from a file list

JFP_READ_LIST = cd $(JFP_ROOT) && tclsh $(JFP_ROOT)/scripts/flow/read_filelist.tcl
export VERILOG_FILES := $(shell $(JFP_READ_LIST) files $(JFP_FILE_LIST))
ifneq ($(.SHELLSTATUS),0)
  $(error cannot read the sources of $(DESIGN_NAME) from $(JFP_FILE_LIST))
endif
export VERILOG_INCLUDE_DIRS := $(shell $(JFP_READ_LIST) incdirs $(JFP_FILE_LIST))
export VERILOG_DEFINES := $(shell $(JFP_READ_LIST) defines $(JFP_FILE_LIST))
