# power of sign-off's power run by class, by unit and by register group
.PHONY: power-tables

POWER_RUN ?= build/signoff/$(TOP)
POWER_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

power-tables:
	$(call require,$(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl $(BUILD)/final/$(TOP).v)
	python3 scripts/power_groups.py $(POWER_RUN)/power/instances.tsv --netlist $(BUILD)/final/$(TOP).v \
	  --lef $(CHECK_LEF) > $(CHECKS)/power_units.txt
	python3 scripts/register_groups.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl \
	  --period-ns $(POWER_PERIOD) > $(CHECKS)/power_registers.txt
	cat $(CHECKS)/power_units.txt
