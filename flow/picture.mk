# Picture of a placed level, read with the ORFS settings

JFP_PICTURE ?= $(WORK_HOME)/pictures/$(DESIGN_NAME).png
JFP_BOXES = $(OBJECTS_DIR)/3_place_boxes.txt

.PHONY: jfp-picture
jfp-picture:
	mkdir -p $(dir $(JFP_PICTURE))
	ODB_FILE=$(RESULTS_DIR)/3_place.odb JFP_BOXES=$(JFP_BOXES) $(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/picture.tcl
	python3 $(JFP_ROOT)/flow/scripts/picture.py $(JFP_BOXES) $(JFP_PICTURE)
