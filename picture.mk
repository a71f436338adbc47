# Galena-IME layout picture and cells by unit

PICTURE_WORK := build/picture
PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_RUN ?=
# Cells absent from a base database and without a patch name are drawn in black, as for an ECO; empty draws none
PICTURE_BASE_DB ?=
PICTURE_IMAGES ?= doc/images
UNIT_DB ?= $(FLOW_RESULTS)/3_place.odb
UNIT_FAULT_DB := $(PICTURE_WORK)/unit_fault.odb

.PHONY: picture unit-cells unit-cells-fault

# Require a run label for the title
picture:
	@if [ -z '$(PICTURE_RUN)' ]; then echo "FAIL picture: give the run label as PICTURE_RUN"; exit 1; fi
	@mkdir -p $(PICTURE_WORK) $(PICTURE_IMAGES)
	@rm -f $(PICTURE_WORK)/shapes.tsv $(PICTURE_WORK)/base_cells.txt
	@if [ -n '$(PICTURE_BASE_DB)' ] && [ ! -f '$(PICTURE_BASE_DB)' ]; then \
	  echo "FAIL picture: no base database at $(PICTURE_BASE_DB); give PICTURE_BASE_DB= for a picture without one"; exit 1; fi
	$(if $(PICTURE_BASE_DB),printf '%s\n' 'read_db $(PICTURE_BASE_DB)' \
	  'set names [open $(PICTURE_WORK)/base_cells.txt w]' \
	  'foreach inst [[ord::get_db_block] getInsts] { puts $$names [$$inst getName] }' \
	  'close $$names' > $(PICTURE_WORK)/base_cells.tcl && \
	  $(OPENROAD) -no_init -no_splash -exit $(PICTURE_WORK)/base_cells.tcl)
	$(if $(PICTURE_BASE_DB),UNIT_BASE_NAMES=$(PICTURE_WORK)/base_cells.txt) \
	UNIT_DB=$(PICTURE_DB) UNIT_SHAPES=$(PICTURE_WORK)/shapes.tsv UNIT_REPORT=$(PICTURE_WORK)/picture_cells.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/unit_cells.tcl 2>&1 | tee $(PICTURE_WORK)/shapes.log
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_WORK)/shapes.tsv $(PICTURE_IMAGES)/layout.png \
	  --small $(PICTURE_IMAGES)/layout_small.png --run '$(PICTURE_RUN)' --database $(notdir $(PICTURE_DB))

unit-cells:
	@mkdir -p $(PICTURE_WORK)
	UNIT_DB=$(UNIT_DB) UNIT_REPORT=$(PICTURE_WORK)/unit_cells.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/unit_cells.tcl 2>&1 | tee $(PICTURE_WORK)/unit_cells.log

# The count must fail on a copy with one lane register renamed outside every unit
unit-cells-fault:
	@mkdir -p $(PICTURE_WORK)
	@rm -f $(UNIT_FAULT_DB)
	@printf '%s\n' \
	  'read_db $(UNIT_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {![string match {u_engine/u_lanes/g_lane*} [$$inst getName]]} continue' \
	  '  if {![string match SDF* [[$$inst getMaster] getName]]} continue' \
	  '  puts "unit-cells-fault: [$$inst getName] renamed misnamed_cell"' \
	  '  $$inst rename misnamed_cell' \
	  '  break' \
	  '}' \
	  'write_db $(UNIT_FAULT_DB)' > $(PICTURE_WORK)/rename_cell.tcl
	$(OPENROAD) -no_init -no_splash -exit $(PICTURE_WORK)/rename_cell.tcl
	@if UNIT_DB=$(UNIT_FAULT_DB) $(OPENROAD) -no_init -no_splash -exit scripts/unit_cells.tcl \
	  > $(PICTURE_WORK)/unit_fault.log 2>&1; then \
	  cat $(PICTURE_WORK)/unit_fault.log; \
	  echo "unit-cells-fault: the count passed a database with a cell outside every unit"; exit 1; fi
	@grep "^FAIL unit-cells:" $(PICTURE_WORK)/unit_fault.log
	@grep -q "^FAIL unit-cells: cells outside every unit and class: 1, first: misnamed_cell (SDF" $(PICTURE_WORK)/unit_fault.log
	@echo "unit-cells-fault: the count failed on the renamed register, as it must"
