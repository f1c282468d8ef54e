# Tool command lines

# Synthesize with gatesyn: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3)

# Write the equivalence reference with gatesyn: $(call write_reference,FILE,RTL_FILES)
write_reference = gatesyn tools/reference.tcl $(1) $(2)

# Run a layout stage in laypnr: $(call run_layout,SCRIPT,LOG)
run_layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# Write a netlist from a layout database: $(call write_netlist,DATABASE,NETLIST,LOG)
write_netlist = NETLIST_DATABASE=$(1) NETLIST_FILE=$(2) \
  laypnr -exit -no_splash -threads $(THREADS) -log $(3) tools/write_netlist.tcl

# Prove a netlist equal to the RTL with eqcheck: $(call check_equivalence,WORK_DIR,NETLIST,REFERENCE,STAGES)
# eqcheck must run in the real folder, not through the build link.
check_equivalence = tclsh tools/eqcheck.tcl $(1) $(2) $(3) $(4) && \
  cd $$(realpath $(1)) && eqcheck --config job.yaml

# Print the versions
tool_versions = gatesyn --version && laypnr --version && poppy --version && eqcheck --version

# Define a macro for the simulator: $(call sim_define,NAME)
sim_define = -D $(1)

# Run a four-state simulation with Poppy: $(call four_state_sim,TOP,FILES,LOG)
four_state_sim = timeout 600 poppy sim --top $(1) --threads 1 --seed 1 $(2) 2>&1 | head -c 20000000 > $(3)

# Run a gate-level scan shift with Poppy: $(call scan_sim,TOP,FILE_LIST,PLUSARGS,LOG)
# The netlist runs from X without timing, on the kit's cell models.
scan_sim = timeout 600 poppy sim --top $(1) --threads 1 --build-threads 4 --seed 1 -nospecify \
  --timescale 1ns/1ps -f $(2) $(3) 2>&1 | head -c 20000000 > $(4)
