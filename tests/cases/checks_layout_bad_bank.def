VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fss_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 141264 96120 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2576 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 94770 FS DO 2576 BY 1 STEP 54 0 ;

COMPONENTS 25 ;
- u_hold_queue/u_ram/u_ram fakeram_256x128 + FIXED ( 1080 6480 ) FN ;
- u_directory/g_way[0].u_ram/u_ram fakeram7_256x34 + FIXED ( 29808 51840 ) FN ;
- u_directory/g_way[1].u_ram/u_ram fakeram7_256x34 + FIXED ( 46710 51840 ) FN ;
- u_directory/g_way[2].u_ram/u_ram fakeram7_256x34 + FIXED ( 29808 2160 ) FN ;
- u_directory/g_way[3].u_ram/u_ram fakeram7_256x34 + FIXED ( 46710 2160 ) FN ;
- logic_0 INVx1_ASAP7_75t_SL + PLACED ( 80000 48060 ) N ;
- logic_1 INVx1_ASAP7_75t_SL + PLACED ( 80216 48060 ) N ;
- logic_2 INVx1_ASAP7_75t_SL + PLACED ( 80432 48060 ) N ;
- logic_3 INVx1_ASAP7_75t_SL + PLACED ( 80648 48060 ) N ;
- logic_4 INVx1_ASAP7_75t_SL + PLACED ( 80864 48060 ) N ;
- logic_5 INVx1_ASAP7_75t_SL + PLACED ( 81080 48060 ) N ;
- logic_6 INVx1_ASAP7_75t_SL + PLACED ( 81296 48060 ) N ;
- logic_7 INVx1_ASAP7_75t_SL + PLACED ( 81512 48060 ) N ;
- logic_8 INVx1_ASAP7_75t_SL + PLACED ( 81728 48060 ) N ;
- logic_9 INVx1_ASAP7_75t_SL + PLACED ( 81944 48060 ) N ;
- logic_10 INVx1_ASAP7_75t_SL + PLACED ( 82160 48060 ) N ;
- logic_11 INVx1_ASAP7_75t_SL + PLACED ( 82376 48060 ) N ;
- logic_12 INVx1_ASAP7_75t_R + PLACED ( 82592 48060 ) N ;
- logic_13 INVx1_ASAP7_75t_R + PLACED ( 82808 48060 ) N ;
- logic_14 INVx1_ASAP7_75t_R + PLACED ( 83024 48060 ) N ;
- logic_15 INVx1_ASAP7_75t_R + PLACED ( 83240 48060 ) N ;
- logic_16 INVx1_ASAP7_75t_R + PLACED ( 83456 48060 ) N ;
- logic_17 INVx1_ASAP7_75t_R + PLACED ( 83672 48060 ) N ;
- logic_18 INVx1_ASAP7_75t_R + PLACED ( 83888 48060 ) N ;
- logic_19 INVx1_ASAP7_75t_R + PLACED ( 84104 48060 ) N ;
END COMPONENTS

END DESIGN
