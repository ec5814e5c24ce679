# ==============================================================================
# faults.mk : planted faults for the project's own checks
# ==============================================================================

# Included by the Makefile after tools/tools.mk. The sign-off command plants each fault in a copy of the project
# and its build, runs the check there and expects it to fail. Nothing here runs in a normal build.

.PHONY: fault-scan-chain fault-scan-shift fault-mbist-data fault-macro-address fault-floorplan fault-clock-pin \
        fault-four-state fault-timing-model

FAULT_NETLIST := $(FLOW_DIR)/final.v
FAULTS        := tests/faults

# ---- Scan chain check ---------------------------------------------------------
# Flip-flops 100 and 300 of chain 0 exchange their scan inputs in the routed DEF
fault-scan-chain:
	python3 $(FAULTS)/swap_scan_inputs.py $(FLOW_DIR)/final.def $(ROUTED_CHAINS) 0 100 300

# ---- Scan shift simulation ----------------------------------------------------
# Stage 400 of chain 2 loses its scan input in the simulated netlist
fault-scan-shift: $(SCAN_SIM_DIR)/final.v
	python3 $(FAULTS)/netlist_fault.py $< 'u_vote_window_3.grid[12]$$_DFF_P_' SCD 0

# ---- MBIST --------------------------------------------------------------------
# The top BIST data bit of PF3 tied low
fault-mbist-data:
	python3 $(FAULTS)/netlist_fault.py $(FAULT_NETLIST) u_pf_rmw_3.u_ram.u_macro 'A_BIST_DIN[63]' 0

# ---- Macro test ---------------------------------------------------------------
# Address bit 4 of PF3 tied low after the patterns are made, since patterns made from the faulty netlist would
# expect its behaviour
fault-macro-address: $(MACRO_DIR)/patterns/checks.hex
	python3 $(FAULTS)/netlist_fault.py $(FAULT_NETLIST) u_pf_rmw_3.u_ram.u_macro 'A_ADDR[4]' 0
	touch $(MACRO_DIR)/patterns/*

# ---- Floorplan check ----------------------------------------------------------
fault-floorplan:
	python3 $(FAULTS)/flip_macro.py $(BASE_FLOW)/placed.def u_pf_rmw_0.u_ram.u_macro S

# ---- Clock report -------------------------------------------------------------
# One PF bank's clock pin moved from its leaf onto the clock port, on the tree as built
fault-clock-pin:
	@test -f $(BASE_FLOW)/cts.odb || { echo "fault-clock-pin: $(BASE_FLOW)/cts.odb not found"; exit 1; }
	FAULT_DB=$(BASE_FLOW)/cts.odb $(PNR_RUN) $(FAULTS)/clock_pin.tcl
	mv $(BASE_FLOW)/cts.odb.fault $(BASE_FLOW)/cts.odb

# ---- Four-state reset ---------------------------------------------------------
# The register behind out_valid never reset
fault-four-state:
	python3 $(FAULTS)/netlist_fault.py $(FAULT_NETLIST) 'u_output_stage.word_valid[0]$$_DFF_PP0_' RESET_B 1

# ---- Timing model check -------------------------------------------------------
# The setup arc of me_prev_valid scaled by 5% in the slow model
fault-timing-model:
	awk -f tests/cases/bad_timing_model.awk $(VIEWS_DIR)/$(TOP)_slow.lib > $(VIEWS_DIR)/$(TOP)_slow.lib.fault
	mv $(VIEWS_DIR)/$(TOP)_slow.lib.fault $(VIEWS_DIR)/$(TOP)_slow.lib
