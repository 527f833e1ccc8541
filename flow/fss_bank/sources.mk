# Directory bank sources, for synthesis and its rerun test

FSS_BANK_SOURCES = fss_pkg.sv fss_bank.sv fss_bank_fill_way.sv fss_bank_lookup.sv fss_bank_out.sv \
  fss_bank_update.sv fss_pending_cam.sv fss_directory.sv fss_hold_queue.sv \
  fss_ram_256x34.sv fss_ram_256x128.sv fss_clock_gate.sv
