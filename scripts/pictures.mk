# pictures of the hand-off layouts, after make handoff; included by the Makefile at the project root after
# scripts/handoff.mk

# The kit's SRAMs have an empty cell in the GDS, so the picture draws their outlines from the LEF.
PICTURE_GDS ?= $(HANDOFF_DIR)/operand_store/operand_store.gds
PICTURE_GDS_PNG ?= build/pictures/operand_store_gds.png
PICTURE_GDS_WIDTH ?= 800
PICTURE_GDS_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_64x28.lef)
picture_gds = $(HANDOFF_PYTHON) scripts/gds_picture.py $(1) $(addprefix --lef ,$(2)) --width $(PICTURE_GDS_WIDTH) \
  --out $(3)

picture-gds:
	@start=$$(date +%s); \
	$(call picture_gds,$(PICTURE_GDS),$(PICTURE_GDS_LEFS),$(PICTURE_GDS_PNG)) \
	  || { echo "make picture-gds failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "make picture-gds took $$(( $$(date +%s) - start )) s"

# Each level's hand-off GDS with its spare clusters framed, read from the level's spare table: the level's own
# clusters yellow, those of the partitions placed in the top green, and the revision bit cells magenta. Only
# the placed cells and the SRAMs are drawn under the frames.
PICTURE_SPARES_BLOCKS_operand_store = \
  --block-spares bank_partition=$(HANDOFF_DIR)/bank_partition/bank_partition_spares.rst

picture-spares-operand_store: handoff-spares-bank_partition

picture-spares-%: handoff-spares-%
	$(call picture_gds,$(HANDOFF_DIR)/$*/$*.gds,$(PICTURE_GDS_LEFS),build/pictures/$*_spares.png) --cells-only \
	  --spares $(HANDOFF_DIR)/$*/$*_spares.rst $(PICTURE_SPARES_BLOCKS_$*)

picture-spares: picture-spares-bank_partition picture-spares-operand_store

# The picture must fail on a missing GDS, on an SRAM without its LEF and on a GDS that holds the die outline alone.
PICTURE_FAULT = build/pictures/fault
PICTURE_LEFS_SHORT = $(filter-out %/fakeram_256x64.lef,$(PICTURE_GDS_LEFS))
picture_fault = if $(call picture_gds,$(1),$(2),$(PICTURE_FAULT)/picture.png) > $(PICTURE_FAULT)/$(3).log; then \
  echo "not stopped: $(3)"; exit 1; fi; grep -q '$(4)' $(PICTURE_FAULT)/$(3).log && echo "stopped: $(3): $$(cat $(PICTURE_FAULT)/$(3).log)"

picture-gds-faults:
	rm -rf $(PICTURE_FAULT)
	mkdir -p $(PICTURE_FAULT)
	$(HANDOFF_PYTHON) -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell("operand_store"); \
	  top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 390.852, 301.86)); layout.write("$(PICTURE_FAULT)/outline.gds")'
	@$(call picture_fault,$(PICTURE_FAULT)/missing.gds,$(PICTURE_GDS_LEFS),missing,missing or empty input)
	@$(call picture_fault,$(PICTURE_GDS),$(PICTURE_LEFS_SHORT),no_lef,fakeram_256x64 is empty and no --lef)
	@$(call picture_fault,$(PICTURE_FAULT)/outline.gds,$(PICTURE_GDS_LEFS),outline,empty picture)
	@echo "every bad input stopped the picture, as it must"

.PHONY: picture-gds picture-gds-faults picture-spares
