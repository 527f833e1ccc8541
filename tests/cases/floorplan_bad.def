VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fss_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 141696 96120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2604 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 94770 N DO 2604 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_hold_queue/u_ram/u_ram fakeram_256x128 + FIXED ( 1080 6480 ) N ;
- u_directory/g_way[0].u_ram/u_ram fakeram7_256x34 + FIXED ( 10000 10000 ) FN ;
- u_directory/g_way[1].u_ram/u_ram fakeram7_256x34 + FIXED ( 40000 53040 ) N ;
- u_lookup/r5_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 80000 40500 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 48060 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 141648 20076 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 70020 48 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( u_lookup/r5_valid CLK ) ;
- in_valid ( PIN in_valid ) ( u_lookup/r5_valid D ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
