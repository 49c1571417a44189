# Second revision's layout: the late change as a script on the first revision's routed database

ECO_SYNTH_VARIANT := eco_synth
ECO_VARIANT := eco
ECO_PLATFORM_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/aegirine_eq
ECO_START ?= $(FLOW_FINAL)
ECO_SYNTH := $(ECO_PLATFORM_RESULTS)/$(ECO_SYNTH_VARIANT)
ECO_RESULTS := $(ECO_PLATFORM_RESULTS)/$(ECO_VARIANT)
ECO_LAYOUT_THREADS ?= 6

.PHONY: eco-synth eco-layout views-eco

# synthesize the patched RTL with the flow's own settings
eco-synth: eco-tree
	$(MAKE) --no-print-directory synth FLOW_RTL=$(ECO_TREE)/rtl FLOW_VARIANT=$(ECO_SYNTH_VARIANT) \
	  FLOW_THREADS=$(ECO_LAYOUT_THREADS)

# patch, place, clock, stitch and route the change on the final layout, then write the final views
eco-layout: eco-synth
	$(if $(wildcard $(ECO_START)/6_final.odb),,$(error eco-layout: $(ECO_START)/6_final.odb is missing))
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_LAYOUT_THREADS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=6_eco_layout \
	  ECO_START_ODB=$(CURDIR)/$(ECO_START)/6_final.odb ECO_START_SDC=$(CURDIR)/$(ECO_START)/6_final.sdc \
	  ECO_OLD_SYNTH=$(CURDIR)/$(ECO_PLATFORM_RESULTS)/base/1_synth.odb ECO_NEW_SYNTH=$(CURDIR)/$(ECO_SYNTH)/1_synth.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_LAYOUT_THREADS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish \
	  ECO_START_ODB=$(CURDIR)/$(ECO_START)/6_final.odb ECO_START_SDC=$(CURDIR)/$(ECO_START)/6_final.sdc
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_LAYOUT_THREADS) do-6_report do-gds
	ls -l $(ECO_RESULTS)/6_final.*

# hand-off views of the second revision
views-eco:
	$(MAKE) --no-print-directory views FLOW_FINAL=$(ECO_RESULTS) FLOW_VIEWS=$(FLOW_WORK)/views_eco \
	  FLOW_LOGS=$(subst /results/,/logs/,$(ECO_RESULTS))
