# picture of the final database: cells coloured by unit, memories, clock gates and clock tree cells

UNIT_IMAGE_DB ?= $(FLOW_DIR)/final.odb
UNIT_IMAGE ?= $(FLOW_DIR)/final_units.png

.PHONY: unit_image
unit_image: $(UNIT_IMAGE)

$(UNIT_IMAGE): $(UNIT_IMAGE_DB) flow/scripts/unit_image.tcl flow/scripts/unit_image.py
	@mkdir -p $(@D)
	STAGE_INPUT=$< UNIT_BOXES=$(@:.png=.boxes) \
	  openroad -exit -no_init -no_splash -threads 1 flow/scripts/unit_image.tcl > $(@:.png=.log) 2>&1 \
	  || { tail -20 $(@:.png=.log); exit 1; }
	klayout -zz -r flow/scripts/unit_image.py -rd boxes=$(@:.png=.boxes) -rd image=$@
