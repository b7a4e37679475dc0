# Scan and reset simulations of the netlist

DFT_NETLIST ?= $(LAYOUT_DIR)/final.v
DFT_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
DFT_DIR ?= build/dft/$(TOP)

.PHONY: scan-sim scan-sim-self-test reset-sim reset-sim-self-test

# Shift through every chain of the stitched netlist
scan-sim:
	python3 scripts/scan_shift.py --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) --build $(DFT_DIR)/scan

# Also shift through a cut chain and a misordered listing, which must fail
scan-sim-self-test:
	python3 scripts/scan_shift.py --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) --build $(DFT_DIR)/scan --self-test

# Reset the netlist from unknown state
reset-sim:
	python3 scripts/reset_x.py --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) --build $(DFT_DIR)/reset

# Also reset a copy with one output register's reset removed, which must fail
reset-sim-self-test:
	python3 scripts/reset_x.py --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) --build $(DFT_DIR)/reset --self-test
