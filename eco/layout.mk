# Second revision's layout: the late change as a script on the first revision's routed database

ECO_SYNTH_VARIANT := eco_synth
ECO_VARIANT := eco
ECO_REPAIR_VARIANT := eco_repair
ECO_PLATFORM_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/aegirine_eq
ECO_START ?= $(FLOW_FINAL)
ECO_SYNTH := $(ECO_PLATFORM_RESULTS)/$(ECO_SYNTH_VARIANT)
ECO_RESULTS := $(ECO_PLATFORM_RESULTS)/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/aegirine_eq/$(ECO_VARIANT)
ECO_FINAL := $(ECO_PLATFORM_RESULTS)/$(ECO_REPAIR_VARIANT)
ECO_LAYOUT_THREADS ?= 6

.PHONY: eco-synth eco-layout eco-repair views-eco

# synthesize the patched RTL with the flow's own settings
eco-synth: eco-tree
	$(MAKE) --no-print-directory synth FLOW_RTL=$(ECO_TREE)/rtl FLOW_VARIANT=$(ECO_SYNTH_VARIANT) \
	  FLOW_THREADS=$(ECO_LAYOUT_THREADS)

# patch, place, clock, stitch and route the change on the final layout
eco-layout: eco-synth
	$(if $(wildcard $(ECO_START)/6_final.odb),,$(error eco-layout: $(ECO_START)/6_final.odb is missing))
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_LAYOUT_THREADS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=6_eco_layout \
	  ECO_START_ODB=$(CURDIR)/$(ECO_START)/6_final.odb ECO_START_SDC=$(CURDIR)/$(ECO_START)/6_final.sdc \
	  ECO_OLD_SYNTH=$(CURDIR)/$(ECO_PLATFORM_RESULTS)/base/1_synth.odb ECO_NEW_SYNTH=$(CURDIR)/$(ECO_SYNTH)/1_synth.odb
	ls -l $(ECO_RESULTS)/5_2_eco_route.odb

# repair, antennas and fill on sign-off's extracted parasitics, as the closure ECO does for the first revision
# The first revision's clock tree stays as it is, and setup repair is held to the cells that the late change
# added. Each pass has sign-off extract the layout that it starts from, through a copy of the second
# revision's configuration that reads it, run from the patched copy. Extraction needs no GDS. A second pass
# repairs the nets that the first one made, which the router took longer than their placement estimate
# (14 slew misses after one pass, none after two, runs/late_change_repair.rst).
ECO_REPAIR_FIRST := eco_repair_first

# one repair pass: variant, layout to start from
define eco_repair_pass
	mkdir -p $(ECO_TREE)/build/signoff $(ECO_PLATFORM_RESULTS)/$(1)
	sed -e 's|^name = "aegirine_eq_eco"$$|name = "aegirine_eq_eco-$(1)"|' -e 's|^odb = .*|odb = "$(CURDIR)/$(2)"|' \
	  $(ECO_TREE)/$(ECO_CONFIG) > $(ECO_TREE)/build/signoff/$(1)_in.toml
	grep -A3 '^\[files\]' $(ECO_TREE)/build/signoff/$(1)_in.toml
	cd $(ECO_TREE) && signoff run build/signoff/$(1)_in.toml --only parasitics --out build/signoff/$(1)_in \
	  -j $(ECO_LAYOUT_THREADS)
	$(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_LAYOUT_THREADS) run \
	  CLOSURE_START=$(CURDIR)/$(2) CLOSURE_PARASITICS=$(CURDIR)/$(ECO_TREE)/build/signoff/$(1)_in/parasitics \
	  CLOSURE_CLOCK_EDITS=0 CLOSURE_PATCH_CHANGES=$(CURDIR)/$(ECO_REPORTS)/eco_changes.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/closure_eco.tcl RUN_LOG_NAME_STEM=6_0_closure
endef

eco-repair: eco-layout
	$(call eco_repair_pass,$(ECO_REPAIR_FIRST),$(ECO_RESULTS)/5_2_eco_route.odb)
	$(call eco_repair_pass,$(ECO_REPAIR_VARIANT),$(ECO_PLATFORM_RESULTS)/$(ECO_REPAIR_FIRST)/6_1_fill.odb)
	cp $(ECO_START)/6_final.sdc $(ECO_FINAL)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_REPAIR_VARIANT) NUM_CORES=$(ECO_LAYOUT_THREADS) do-6_report do-gds
	cp $(ECO_FINAL)/6_1_fill.sdc $(ECO_FINAL)/6_final.sdc
	ls -l $(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.gds $(ECO_FINAL)/6_final.v $(ECO_FINAL)/6_final.spef

# hand-off views of the second revision
views-eco:
	$(MAKE) --no-print-directory views FLOW_FINAL=$(ECO_FINAL) FLOW_VIEWS=$(FLOW_WORK)/views_eco \
	  FLOW_LOGS=$(subst /results/,/logs/,$(ECO_FINAL))
