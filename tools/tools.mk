# ============================================================================
# tools.mk  Commands and settings of the tools behind each stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTHESIZE := gatesyn tools/synthesize.tcl
export SYNTH_EFFORT := medium

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT := laypnr -exit
export FLOW_HOOKS := tools/layout_hooks.tcl

# laypnr draws no pictures, so openroad renders them from the DEF. Its heat
# maps are filled only with the GUI started, offscreen here.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -gui

# A layout that asks for it has its routed stages extracted by openroad with
# the platform's rules, as sign-off extracts them (flow/extract.tcl)
EXTRACT = openroad -exit -no_init -threads $(THREADS)

# The GDS is merged by KLayout's Python module
MERGE_GDS := $(PYTHON_EXE)

TOOL_FILES    := tools/tools.mk tools/synthesize.tcl tools/layout_hooks.tcl
TOOL_SETTINGS  = $(SYNTH_EFFORT)

# ----------------------------------------------------------------------------
# Log checks
# ----------------------------------------------------------------------------

# Messages by which the layout tool tells that a constraint or query matched
# nothing; a stage whose log holds one fails.
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing|keeps nothing)
