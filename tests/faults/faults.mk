# PLACED DEF FOR CROSSING FAULTS
# The crossings check needs no routing, so a fault's copy of the build takes its placed DEF, which already holds the
# scan chains, as the final one in the released layout's folder. Read after the Makefile:
# make -f Makefile -f tests/faults/faults.mk placed-def
.PHONY: placed-def
placed-def: $(FLOW_DIR)/3_place.odb
	mkdir -p $(LAYOUT_DIR)
	cp $(FLOW_DIR)/3_place.def $(LAYOUT_DIR)/6_final.def
