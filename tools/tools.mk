# Tool commands for the Makefile. Every step that names a tool takes it from here.

# synthesis: gatesyn, driven by tools/synth.tcl
SYNTH_TOOL ?= gatesyn
SYNTH = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# place and route: laypnr, which runs OpenROAD's Tcl; its own options on OpenROAD's commands come from
# pnr_options.tcl
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(NUM_THREADS) -exit
PNR_OPTIONS = $(TOOLS_DIR)/pnr_options.tcl

# pictures: the open OpenROAD build, which laypnr's database can't be read by, works from the DEF
PICTURE_TOOL ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(NUM_THREADS) -exit

# GDS: KLayout streams the DEF through the kit's layer map and merges the cells' GDS
STREAM_TOOL ?= klayout
STREAM = $(STREAM_TOOL) -zz -r

# sign-off: the machine's command
SIGNOFF_TOOL ?= signoff
SIGNOFF = $(SIGNOFF_TOOL) run

# versions for the run records
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(PICTURE_TOOL) -version; $(STREAM_TOOL) -v
