# Aegirine-EQ physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/aegirine_eq/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/aegirine_eq/base
FLOW_THREADS := 8

# RTL folder of a run: rtl by default, or a committed snapshot from 'make snapshot'
FLOW_RTL ?= rtl
FLOW_COMMIT ?= HEAD
FLOW_SNAPSHOT := $(FLOW_WORK)/snapshot

# Run the stock flow from the project root, so that the constraints find their parts
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(sort $(abspath $(wildcard $(FLOW_RTL)/*.sv)))"
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: snapshot synth floorplan place place-probe cts route final closure views pictures power-sources ci-place ci-early check-floorplan

# Copy the RTL of a commit, so that edits in the working tree stay out of a run
snapshot:
	rm -rf $(FLOW_SNAPSHOT)
	mkdir -p $(FLOW_SNAPSHOT)
	git archive $(FLOW_COMMIT) rtl | tar -x -C $(FLOW_SNAPSHOT)
	git rev-parse $(FLOW_COMMIT) > $(FLOW_SNAPSHOT)/commit
	@echo "Snapshot: rtl of $$(cat $(FLOW_SNAPSHOT)/commit) in $(FLOW_SNAPSHOT)/rtl; run with FLOW_RTL=$(FLOW_SNAPSHOT)/rtl"

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Timing of the legalized placement with ideal clocks, before and after setup repair over every endpoint,
# the procedure by which runs/loop_timing.rst judges changes to the loop. The design is not written back.
place-probe:
	$(ORFS) place
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/place_probe.tcl RUN_LOG_NAME_STEM=place_probe run
	grep '^PROBE' $(FLOW_LOGS)/place_probe.log

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Closure ECO on the final layout, in two passes, the second written as the closure variant with its own
# 6_final views
# Sign-off extracts the base layout first, and the first pass repairs on those parasitics at the slow and
# fast corners, setup included, and edits the clock tree. Sign-off then extracts the first pass's result,
# and the second pass repairs slew and hold on it, with setup repair and the clock edits off. It takes the
# slew misses of the nets that the first pass made and the router detoured (run 37 left two pins over the
# limit, which the second pass cleared, runs/closure_setup_repair.rst).
CLOSURE_VARIANT := closure
CLOSURE_FIRST := closure_first
CLOSURE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/aegirine_eq/$(CLOSURE_VARIANT)
CLOSURE_FIRST_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/aegirine_eq/$(CLOSURE_FIRST)
CLOSURE_INPUT := build/signoff/eco_in
CLOSURE_SPEF := $(CLOSURE_INPUT)/parasitics/slow_1p08V_125C.spef $(CLOSURE_INPUT)/parasitics/fast_1p32V_m40C.spef
CLOSURE_SECOND_INPUT := build/signoff/closure_second_in

# The base layout is extracted through a copy of the design's configuration that reads the base.
CLOSURE_INPUT_CONFIG := $(CLOSURE_INPUT).toml
$(CLOSURE_SPEF) &: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(dir $(CLOSURE_INPUT_CONFIG))
	sed -e '1a name = "aegirine_eq-base"' -e '/^\(odb\|gds\) = /s|/$(CLOSURE_VARIANT)/|/base/|' \
	  $(CONFIG) > $(CLOSURE_INPUT_CONFIG)
	grep -A3 '^\[files\]' $(CLOSURE_INPUT_CONFIG)
	signoff run $(CLOSURE_INPUT_CONFIG) --only parasitics --out $(CLOSURE_INPUT) -j $(FLOW_THREADS)
	ls -l $(CLOSURE_SPEF)

closure: $(CLOSURE_SPEF)
	mkdir -p $(CLOSURE_FIRST_RESULTS) $(CLOSURE_RESULTS)
	$(ORFS) FLOW_VARIANT=$(CLOSURE_FIRST) CLOSURE_START=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb \
	  CLOSURE_PARASITICS=$(CURDIR)/$(CLOSURE_INPUT)/parasitics \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/closure_eco.tcl RUN_LOG_NAME_STEM=6_0_closure run
	sed -e '1a name = "aegirine_eq-$(CLOSURE_FIRST)"' \
	  -e 's|^odb = .*|odb = "$(CLOSURE_FIRST_RESULTS)/6_1_fill.odb"|' $(CONFIG) > $(CLOSURE_SECOND_INPUT).toml
	grep -A3 '^\[files\]' $(CLOSURE_SECOND_INPUT).toml
	signoff run $(CLOSURE_SECOND_INPUT).toml --only parasitics --out $(CLOSURE_SECOND_INPUT) -j $(FLOW_THREADS)
	$(ORFS) FLOW_VARIANT=$(CLOSURE_VARIANT) CLOSURE_START=$(CURDIR)/$(CLOSURE_FIRST_RESULTS)/6_1_fill.odb \
	  CLOSURE_PARASITICS=$(CURDIR)/$(CLOSURE_SECOND_INPUT)/parasitics CLOSURE_CLOCK_EDITS=0 CLOSURE_SETUP_REPAIR=0 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/closure_eco.tcl RUN_LOG_NAME_STEM=6_0_closure run
	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSURE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(CLOSURE_VARIANT) do-6_report do-gds
	cp $(CLOSURE_RESULTS)/6_1_fill.sdc $(CLOSURE_RESULTS)/6_final.sdc
	ls -l $(CLOSURE_RESULTS)/6_final.odb $(CLOSURE_RESULTS)/6_final.gds $(CLOSURE_RESULTS)/6_final.v \
	  $(CLOSURE_RESULTS)/6_final.spef

# The final layout is that of the closure ECO
FLOW_FINAL := $(CLOSURE_RESULTS)

# Hand-off views of the final layout, in $(FLOW_VIEWS):
#   aegirine_eq.gds                       layout with the SRAM macros
#   aegirine_eq.lef                       abstract with pins, supply straps and obstructions
#   aegirine_eq.v                         netlist with the scan chains
#   aegirine_eq_CORNER.lib                timing model at slow, typical and fast, one session each
#   aegirine_eq_CORNER.spef               parasitics at slow (maximum RC), typical and fast (minimum RC)
#   aegirine_eq_MODE.sdc                  constraints of func and shift as read on the final layout
FLOW_VIEWS := $(FLOW_WORK)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
views:
	$(if $(wildcard $(FLOW_FINAL)/6_final.odb),,$(error views: $(FLOW_FINAL)/6_final.odb is missing, run make closure))
	mkdir -p $(FLOW_VIEWS)
	cp $(FLOW_FINAL)/6_final.gds $(FLOW_VIEWS)/aegirine_eq.gds
	cp $(FLOW_FINAL)/6_final.v $(FLOW_VIEWS)/aegirine_eq.v
	VIEW=lef VIEW_DIR=$(FLOW_VIEWS) VIEW_DESIGN=$(FLOW_FINAL)/6_final.odb \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/view_lef.log flow/scripts/write_view.tcl
	for corner in $(VIEW_CORNERS); do \
	  VIEW=spef VIEW_CORNER=$$corner VIEW_DIR=$(FLOW_VIEWS) VIEW_DESIGN=$(FLOW_FINAL)/6_final.odb \
	    $(FLOW_OPENROAD) -log $(FLOW_LOGS)/view_spef_$$corner.log flow/scripts/write_view.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  VIEW=lib VIEW_CORNER=$$corner VIEW_DIR=$(FLOW_VIEWS) VIEW_DESIGN=$(FLOW_FINAL)/6_final.odb \
	    $(FLOW_OPENROAD) -log $(FLOW_LOGS)/view_lib_$$corner.log flow/scripts/write_view.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW=sdc VIEW_MODE=$$mode VIEW_DIR=$(FLOW_VIEWS) VIEW_DESIGN=$(FLOW_FINAL)/6_final.odb \
	    $(FLOW_OPENROAD) -log $(FLOW_LOGS)/view_sdc_$$mode.log flow/scripts/write_view.tcl || exit 1; \
	done
	ls -l $(FLOW_VIEWS)

# Pictures for the run records: the final layout, and the congestion of a global routing of the tree stage
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/layout_picture.tcl
pictures:
	PICTURE_DESIGN=$(FLOW_FINAL)/6_final.odb PICTURE_FILE=$(CURDIR)/$(FLOW_WORK)/layout.png $(PICTURE_RUN)
	convert $(FLOW_WORK)/layout.png -colors 64 runs/layout.png
	PICTURE_CONGESTION=1 PICTURE_DESIGN=$(FLOW_RESULTS)/4_cts.odb PICTURE_FILE=$(CURDIR)/$(FLOW_WORK)/congestion.png \
	  $(PICTURE_RUN)
	convert $(FLOW_WORK)/congestion.png -colors 64 runs/congestion.png

# Supply feed points for the [power] table of the sign-off configuration, written as TOML
power-sources:
	POWER_DESIGN=$(FLOW_RESULTS)/6_final.odb POWER_SOURCES=$(FLOW_WORK)/power_sources.toml \
	  $(FLOW_OPENROAD) flow/scripts/power_sources.tcl

PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

# CI: synthesis to global placement, then the placed design's constraints, macros and supplies in each mode
ci-place:
	$(ORFS) 3_3_place_gp
	for mode in flow func shift; do \
	  CHECK_DESIGN=$(PLACED_ODB) CHECK_MODE=$$mode $(FLOW_OPENROAD) -log $(FLOW_LOGS)/ci_place_$$mode.log \
	    flow/scripts/ci_place_check.tcl || exit 1; \
	  flow/scripts/ci_log_check.sh $(FLOW_LOGS)/ci_place_$$mode.log || exit 1; \
	done

ci-early:
	signoff run signoff/aegirine_eq.toml --early $(PLACED_ODB) --out $(FLOW_WORK)/early

# CI: the floorplan and scan targets on the legalized placement
CHECK_DESIGN ?= $(FLOW_RESULTS)/3_place.odb
CHECK_SYNTH ?= $(FLOW_RESULTS)/1_synth.odb
check-floorplan:
	$(if $(filter $(FLOW_RESULTS)/3_place.odb,$(CHECK_DESIGN)),$(ORFS) place)
	CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SYNTH=$(CHECK_SYNTH) $(FLOW_OPENROAD) scripts/check_floorplan.tcl
