# logic of a functional change alone, into its netlist
synthesize_patch = $(SYNTHESIS) tools/synth_patch.tcl $(1) $(2)
