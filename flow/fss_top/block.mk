# Top level, flow settings

# Synthesis
SYNTH_SOURCES_fss_top = $(notdir $(sort $(wildcard $(SYNTH_RTL_DIR)/*.sv)))
SYNTH_FILES_fss_top = flow/fss_top/config.mk flow/fss_top/func.sdc flow/fss_top/blackbox_params.tcl

# SRAMs by kit name, for the technology set-up
SRAMS_fss_top := fakeram7_128x64 fakeram7_64x256

# Hardened blocks placed in this level
PNR_BLOCKS_fss_top := fss_bank

# Generic procedures that the top's own stage settings source (tree and ECO)
PNR_OWN_SOURCES_fss_top := flow/scripts/port_clock.tcl flow/scripts/clock_feed.tcl

# Hold repair margin (ps)
PNR_HOLD_MARGIN_fss_top := 10

# Database that the ECO writes
# The ECO feeds the closing, swap and port hold stages, which write the final database.
PNR_ECO_OUT_fss_top := 6_eco
