# A placed block whose clock tree (a buffer, a clock gate and two registers) was never
# routed, so scripts/clock_tree_picture.py must stop with no routed wire on the clk tree.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0_1 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - u_window.u_column.u_group_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_window.u_column.corner\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_window.u_column.corner\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - u_window.u_column.enable$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1215 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2700 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_window.u_column.u_group_gate.u_icg CLK ) ( u_window.u_column.enable$_DFF_P_ CLK ) + USE CLOCK ;
    - _000001_ ( u_window.u_column.u_group_gate.u_icg GCLK ) ( u_window.u_column.corner\[0\]$_DFF_P_ CLK ) ( u_window.u_column.corner\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - in_data[0] ( PIN in_data[0] ) ( u_window.u_column.enable$_DFF_P_ D ) ( u_window.u_column.corner\[0\]$_DFF_P_ D ) ( u_window.u_column.corner\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000002_ ( u_window.u_column.enable$_DFF_P_ QN ) ( u_window.u_column.u_group_gate.u_icg ENA ) + USE SIGNAL ;
    - _000003_ ( u_window.u_column.u_group_gate.u_icg SE ) + USE SIGNAL ;
END NETS
END DESIGN
