# cells by class at synthesis and on the final layout, with the earlier
# stages to show where the flow added each class
.PHONY: cell-classes test-cell-classes floorplan-picture

CELL_CLASS_STAGES = 6_place 7_spares 8_cts 9_global_route 11_eco
CELL_CLASS_INPUTS = $(NETLIST) $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v \
	$(foreach stage,$(CELL_CLASS_STAGES),$(BUILD)/$(stage).def)

cell-classes:
	$(call require,$(CELL_CLASS_INPUTS))
	python3 scripts/count_classes.py --synthesis $(NETLIST) \
	  --layout $(BUILD)/final/$(TOP).def --netlist $(BUILD)/final/$(TOP).v \
	  $(foreach stage,$(CELL_CLASS_STAGES),--stage $(BUILD)/$(stage).def) \
	  --settings flow/settings.tcl --lef $(CHECK_LEF) --out $(CHECKS)/cell_classes.rst \
	  2>&1 | tee $(CHECKS)/cell_classes.log

# a layout with an unknown master, a repair name on a logic cell and a name
# that no step gives must fail the count
test-cell-classes:
	$(call require,$(NETLIST))
	if python3 scripts/count_classes.py --synthesis $(NETLIST) --layout tests/cases/bad_cell_classes.def \
	    --settings flow/settings.tcl --lef $(CHECK_LEF) --out $(CHECKS)/cell_classes_bad.rst \
	    > $(CHECKS)/cell_classes_bad.log 2>&1; then \
	  echo "the cell count passed a layout with unclassified cells"; exit 1; fi
	for fault in "u_ifft.stray_gate  sg13g2_nand5_1: no cell view" "hold9999  sg13g2_nand2_1" "mystery_7  sg13g2_buf_2"; do \
	  grep -qF "FAIL  unclassified  layout  $$fault" $(CHECKS)/cell_classes_bad.log || { echo "the count missed: $$fault"; exit 1; }; \
	done
	@echo "cell count caught every planted fault"

# the final layout from above, units in colour
floorplan-picture:
	$(call require,$(BUILD)/final/$(TOP).def)
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_OUT=runs/floorplan.png \
	  $(PYTHON_EXE) flow/floorplan_picture.py $(CHECK_LEF)
