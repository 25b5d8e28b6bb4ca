THREADS := 8

SYNTHESIS := gatesyn
LAYOUT := laypnr
VIEWER := openroad

# synthesis of the sources into the netlist and its stages folder
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# one layout step from its script, with its log
layout_step = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# picture of a layout, with its log
draw = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -no_splash -log $(1) flow/picture.tcl > /dev/null

# merge of the routed layout with the cells' and memories' layouts
STREAM := klayout
stream = $(STREAM) -zz -r flow/gds.py -rd design=$(1) -rd stream=$(2)
