# Layout pictures for the run records

PICTURE_STAGE ?= 6_final
PICTURE_DIR := build/pictures
PICTURE_NAME = $(PICTURE_DIR)/$(FLOW_VARIANT)_$(PICTURE_STAGE)

.PHONY: picture picture-gds

# Draw the cells of a stage's database by class
picture:
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(PICTURE_NAME).txt \
	  openroad -exit -no_init -log $(PICTURE_NAME).log scripts/layout_boxes.tcl > /dev/null
	klayout -zz -r scripts/layout_picture.py -rd layout=$(PICTURE_NAME).txt -rd out=$(PICTURE_NAME).png

# Draw the final GDS with the kit's layer colours
picture-gds:
	@mkdir -p $(PICTURE_DIR)
	klayout -zz -r scripts/layout_picture.py -rd layout=$(FLOW_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$(PICTURE_DIR)/$(FLOW_VARIANT)_gds.png

# Draw the global router's overflow over the core and macros of a stage
CONGESTION_REPORT ?= $(FLOW_REPORTS)/congestion.rpt
.PHONY: picture-congestion
picture-congestion:
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(PICTURE_NAME).txt \
	  openroad -exit -no_init -log $(PICTURE_NAME).log scripts/layout_boxes.tcl > /dev/null
	python3 scripts/congestion_boxes.py $(CONGESTION_REPORT) $(PICTURE_NAME).txt \
	  > $(PICTURE_DIR)/$(FLOW_VARIANT)_congestion.txt
	klayout -zz -r scripts/layout_picture.py -rd layout=$(PICTURE_DIR)/$(FLOW_VARIANT)_congestion.txt \
	  -rd out=$(PICTURE_DIR)/$(FLOW_VARIANT)_congestion.png

# Draw the detailed router's violations over the core and macros
DRC_REPORT ?= $(FLOW_REPORTS)/5_route_drc.rpt
.PHONY: picture-drc
picture-drc:
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(PICTURE_NAME).txt \
	  openroad -exit -no_init -log $(PICTURE_NAME).log scripts/layout_boxes.tcl > /dev/null
	python3 scripts/drc_boxes.py $(DRC_REPORT) $(PICTURE_NAME).txt \
	  > $(PICTURE_DIR)/$(FLOW_VARIANT)_drc.txt 2> $(PICTURE_DIR)/$(FLOW_VARIANT)_drc_counts.txt
	cat $(PICTURE_DIR)/$(FLOW_VARIANT)_drc_counts.txt
	klayout -zz -r scripts/layout_picture.py -rd layout=$(PICTURE_DIR)/$(FLOW_VARIANT)_drc.txt \
	  -rd out=$(PICTURE_DIR)/$(FLOW_VARIANT)_drc.png

# A violation whose box cannot be read must stop the DRC picture
.PHONY: picture-drc-fault
picture-drc-fault:
	@if python3 scripts/drc_boxes.py tests/pictures/garbled_drc.rpt tests/pictures/boxes.txt > /dev/null; then \
	  echo "drc boxes fault: FAIL, not caught"; exit 1; fi
	@echo "drc boxes fault: caught"
