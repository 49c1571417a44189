# Project checks beside sign-off: clock tree, scan shift and idle power

CHECKS_RESULTS := build/flow/results/ihp-sg13g2/aegirine_eq/closure
CLOCK_DB ?= $(CHECKS_RESULTS)/6_final.odb
CLOCK_SPEF ?=
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
POWER_DB ?= $(CHECKS_RESULTS)/6_final.odb
POWER_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
POWER_RTL ?=
FOUR_STATE_NETLIST ?= $(CHECKS_RESULTS)/6_final.v

.PHONY: check-clocks check-scan check-idle-power check-four-state

# clock insertion delay and skew at every corner and mode
check-clocks:
	scripts/clock_report.sh $(CLOCK_DB) $(CLOCK_SPEF)

# shift a pattern through every scan chain of the netlist
check-scan:
	scripts/scan_shift_sim.sh $(SCAN_NETLIST)

# standard-cell power when idle against the workload
check-idle-power:
	scripts/idle_power.sh $(POWER_DB) "$(POWER_SPEF)" $(POWER_RTL)

# no unknown output after reset in a gate simulation of the netlist
check-four-state:
	scripts/four_state_sim.sh $(FOUR_STATE_NETLIST)
