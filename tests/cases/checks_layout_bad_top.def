VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fss_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 430704 214650 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7936 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 213300 FS DO 7936 BY 1 STEP 54 0 ;

COMPONENTS 14 ;
- u_bank0 fss_bank + FIXED ( 39096 101640 ) N ;
- u_bank1 fss_bank + FIXED ( 250344 116640 ) FN ;
- u_bank2 fss_bank + FIXED ( 39096 2160 ) FS ;
- u_bank3 fss_bank + FIXED ( 250344 2160 ) S ;
- logic_0 INVx1_ASAP7_75t_R + PLACED ( 200000 107190 ) N ;
- logic_1 INVx1_ASAP7_75t_R + PLACED ( 200216 107190 ) N ;
- logic_2 INVx1_ASAP7_75t_R + PLACED ( 200432 107190 ) N ;
- logic_3 INVx1_ASAP7_75t_R + PLACED ( 200648 107190 ) N ;
- logic_4 INVx1_ASAP7_75t_R + PLACED ( 200864 107190 ) N ;
- logic_5 INVx1_ASAP7_75t_R + PLACED ( 201080 107190 ) N ;
- logic_6 INVx1_ASAP7_75t_R + PLACED ( 201296 107190 ) N ;
- logic_7 INVx1_ASAP7_75t_R + PLACED ( 201512 107190 ) N ;
- logic_8 INVx1_ASAP7_75t_R + PLACED ( 201728 107190 ) N ;
- logic_9 INVx1_ASAP7_75t_R + PLACED ( 201944 107190 ) N ;
END COMPONENTS

END DESIGN
