# Galena-IME hand-off views

VIEWS_WORK := build/views
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_SDC ?= constraints/func.sdc
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS := 2

# Abstract layers, covered and real
VIEWS_COVERED_LAYERS := M1 M2 M3 M4 M5 M6
VIEWS_REAL_LAYERS := V6 M7 V7 M8 V8 M9

# Parasitics are extracted from the routed database.
# VIEWS_PARASITICS=placement estimates them from placement instead and writes no SPEF, for development on a placed database only.
VIEWS_PARASITICS ?= extracted

# Reserved M7 tracks, as the floorplan obstructs them
VIEWS_TRACK_PERIOD := $(shell sed -n 's/^export M7_RESERVED_PERIOD *= *\([0-9]*\).*/\1/p' flow/*.mk)
VIEWS_TRACK_INDEX := $(shell sed -n 's/^export M7_RESERVED_INDEX *= *\([0-9]*\).*/\1/p' flow/*.mk)
VIEWS_TRACK_PITCH := 0.064
VIEWS_TRACK_OFFSET := 0.016
VIEWS_TRACKS := --period '$(VIEWS_TRACK_PERIOD)' --index '$(VIEWS_TRACK_INDEX)' \
	--pitch $(VIEWS_TRACK_PITCH) --offset $(VIEWS_TRACK_OFFSET)

# Corner libraries and extraction rules from the flow configuration
VIEWS_QUERY = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(VIEWS_WORK)/flow_query

VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
VIEWS_LOGS := $(VIEWS_WORK)/logs
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/galena_ime_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/galena_ime_$(corner).spef)
VIEWS_CHECK = $(PYTHON_EXE) scripts/check_lef_tracks.py --pins $(VIEWS_WORK)/galena_ime_pins.csv \
	--lib $(VIEWS_LIBS) $(VIEWS_TRACKS)

.PHONY: views views-check views-check-fault

views:
	@mkdir -p $(VIEWS_LOGS)
	@if [ ! -f $(VIEWS_DB) ]; then echo "FAIL views: no database at $(VIEWS_DB)"; exit 1; fi
	@if [ '$(words $(VIEWS_TRACK_PERIOD)) $(words $(VIEWS_TRACK_INDEX))' != '1 1' ]; then \
	  echo "FAIL views: the flow settings give no single M7_RESERVED_PERIOD and M7_RESERVED_INDEX"; exit 1; fi
	@case '$(VIEWS_PARASITICS)' in extracted|placement) ;; \
	  *) echo "FAIL views: VIEWS_PARASITICS is '$(VIEWS_PARASITICS)', not extracted or placement"; exit 1;; esac
	@rm -f $(VIEWS_WORK)/galena_ime* $(VIEWS_WORK)/model.sdc
	@echo "views: $(VIEWS_DB) into $(VIEWS_WORK), parasitics $(VIEWS_PARASITICS)"
	@query() { $(VIEWS_QUERY) print-$$1 | sed -n "s/^$$1: //p"; }; \
	timed() { local start=$$(date +%s); "$$@"; echo "views: done in $$(( $$(date +%s) - start )) s"; }; \
	\
	if [ '$(VIEWS_PARASITICS)' = extracted ]; then \
	  echo "views: extracting parasitics"; \
	  timed env $(VIEWS_ENV) VIEWS_RULES="$$(query RCX_RULES)" VIEWS_OUTPUTS='$(VIEWS_SPEFS)' \
	    $(OPENROAD) -no_init -no_splash -exit scripts/views_spef.tcl 2>&1 | tee $(VIEWS_LOGS)/spef.log; \
	fi; \
	\
	echo "views: abstract, netlist and pin order"; \
	timed env $(VIEWS_ENV) VIEWS_WORK=$(VIEWS_WORK) VIEWS_TRACK_PERIOD=$(VIEWS_TRACK_PERIOD) \
	  VIEWS_TRACK_INDEX=$(VIEWS_TRACK_INDEX) VIEWS_TRACK_PITCH=$(VIEWS_TRACK_PITCH) VIEWS_TRACK_OFFSET=$(VIEWS_TRACK_OFFSET) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/write_views.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log; \
	mv $(VIEWS_WORK)/galena_ime.lef $(VIEWS_WORK)/galena_ime_shapes.lef; \
	$(PYTHON_EXE) scripts/views_compact_lef.py $(VIEWS_WORK)/galena_ime_shapes.lef $(VIEWS_WORK)/galena_ime.lef \
	  --covered $(VIEWS_COVERED_LAYERS) --kept $(VIEWS_REAL_LAYERS); \
	\
	echo "views: hand-off SDC at the slow corner"; \
	slow_libs="$$(query WC_NLDM_LIB_FILES) $$(query ADDITIONAL_LIBS)"; \
	spef=''; \
	if [ '$(VIEWS_PARASITICS)' = extracted ]; then spef=$(VIEWS_WORK)/galena_ime_slow.spef; fi; \
	timed env $(VIEWS_ENV) VIEWS_SDC=$(VIEWS_SDC) VIEWS_LIBS="$$slow_libs" VIEWS_SPEF="$$spef" \
	  VIEWS_OUTPUT=$(VIEWS_WORK)/galena_ime.sdc \
	  $(OPENROAD) -no_init -no_splash -exit scripts/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc.log; \
	$(PYTHON_EXE) scripts/views_model_sdc.py $(VIEWS_WORK)/galena_ime.sdc $(VIEWS_WORK)/model.sdc; \
	\
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow) list=WC_NLDM_LIB_FILES;; typical) list=TC_NLDM_LIB_FILES;; fast) list=BC_NLDM_LIB_FILES;; esac; \
	  libs="$$(query $$list)"; \
	  if [ -z "$$libs" ]; then echo "FAIL views: the platform gives no $$list"; exit 1; fi; \
	  spef=''; \
	  if [ '$(VIEWS_PARASITICS)' = extracted ]; then spef=$(VIEWS_WORK)/galena_ime_$$corner.spef; fi; \
	  echo "views: timing model at the $$corner corner"; \
	  timed env $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs $$(query ADDITIONAL_LIBS)" VIEWS_SPEF="$$spef" \
	    VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc VIEWS_OUTPUT=$(VIEWS_WORK)/galena_ime_$$corner.lib \
	    $(OPENROAD) -no_init -no_splash -exit scripts/views_timing.tcl 2>&1 | tee $(VIEWS_LOGS)/lib_$$corner.log; \
	done
	@ls -l $(VIEWS_WORK)/galena_ime*
	@if [ '$(VIEWS_PARASITICS)' = placement ]; then \
	  echo "views: parasitics estimated from placement and no SPEF written, so these views serve development only"; fi

views-check:
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_CHECK) --lef $(VIEWS_WORK)/galena_ime.lef 2>&1 | tee $(VIEWS_LOGS)/check.log

# The check must fail on a copy of the abstract with one M7 obstruction moved onto a reserved track
VIEWS_FAULT_WORK := $(VIEWS_WORK)/fault

views-check-fault:
	@mkdir -p $(VIEWS_FAULT_WORK)
	$(PYTHON_EXE) tests/views/move_obs.py $(VIEWS_WORK)/galena_ime.lef $(VIEWS_FAULT_WORK)/galena_ime.lef $(VIEWS_TRACKS)
	@if $(VIEWS_CHECK) --lef $(VIEWS_FAULT_WORK)/galena_ime.lef > $(VIEWS_FAULT_WORK)/check.log 2>&1; then \
	  cat $(VIEWS_FAULT_WORK)/check.log; \
	  echo "views-check-fault: the check passed an abstract with an obstruction on a reserved track"; exit 1; fi
	@grep "^FAIL lef tracks:" $(VIEWS_FAULT_WORK)/check.log
	@grep -q "^FAIL lef tracks: 1 faults, first: OBS M7 shape .* lies on reserved track" $(VIEWS_FAULT_WORK)/check.log
	@grep -q "^PASS lef macro:" $(VIEWS_FAULT_WORK)/check.log
	@echo "views-check-fault: the check failed on the moved obstruction, as it must"
