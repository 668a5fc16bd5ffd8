# Figures of the documents

PNR_DIR ?= $(BUILD)/pnr
DOC_DIR ?= $(BUILD)/doc
# The derivative's figures carry a suffix, so that both slices' figures stand in doc/.
PICTURE_SUFFIX ?=

# The DEF is read as it stands and is no prerequisite, so that a kept layout folder can be drawn
# without make rebuilding its stages from the present sources. Build the stage first.
FLOORPLAN_PICTURE_STAGE ?= 3_place
FLOORPLAN_PICTURE_DEF   ?= $(PNR_DIR)/$(FLOORPLAN_PICTURE_STAGE).def

# Without -exit, an error in the script would leave the offscreen GUI waiting for input.
.PHONY: floorplan-picture
floorplan-picture: $(KIT)/kit.manifest flow/floorplan_picture.tcl
	@test -f $(FLOORPLAN_PICTURE_DEF) || { echo "floorplan-picture: no $(FLOORPLAN_PICTURE_DEF)"; exit 1; }
	mkdir -p $(DOC_DIR)/gui && chmod 700 $(DOC_DIR)/gui
	PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) PICTURE_FILE=$(DOC_DIR)/floorplan.png PICTURE_WIDTH=2400 \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(DOC_DIR)/gui) \
	    openroad -gui -no_splash -exit flow/floorplan_picture.tcl > $(DOC_DIR)/floorplan_picture.log 2>&1
	convert $(DOC_DIR)/floorplan.png -resize 600x -colors 64 doc/floorplan$(PICTURE_SUFFIX).png
