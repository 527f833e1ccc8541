# Directory bank, flow settings

# Synthesis
# The bank reads only its own sources, so that a change in the top's RTL leaves it alone.
include flow/fss_bank/sources.mk
SYNTH_SOURCES_fss_bank = $(FSS_BANK_SOURCES)
SYNTH_FILES_fss_bank = flow/fss_bank/config.mk flow/fss_bank/sources.mk flow/fss_bank/func.sdc

# SRAMs by kit name, for the technology set-up
SRAMS_fss_bank := fakeram7_256x34 fakeram_256x128

# Hardened blocks placed in this level
PNR_BLOCKS_fss_bank :=

# Hold repair margin (ps)
# A block repairs with more than the top, because flat timing reads hold inside a block a few ps worse.
PNR_HOLD_MARGIN_fss_bank := 15

# Database that the ECO writes
PNR_ECO_OUT_fss_bank := final
