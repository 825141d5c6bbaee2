# A block of eight placed cells and a filler. Three buffers between two ports and a floating
# tie cell reach no named register, and one cell has a master that no LEF holds, so
# scripts/layout_picture.py must fail both picture_unknown and picture_count on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_window.u_column.corner\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - _000002_ BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - _000003_ BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - _000004_ BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - _000005_ TIELOx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - _000006_ MISSINGx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1215 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2700 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 4050 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 10800 4050 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_window.u_column.corner\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - in_data[0] ( PIN in_data[0] ) ( _000001_ A ) + USE SIGNAL ;
    - _000010_ ( _000001_ Y ) ( u_window.u_column.corner\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( _000002_ A ) + USE SIGNAL ;
    - _000011_ ( _000002_ Y ) ( _000003_ A ) + USE SIGNAL ;
    - _000012_ ( _000003_ Y ) ( _000004_ A ) + USE SIGNAL ;
    - scan_out[0] ( _000004_ Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
