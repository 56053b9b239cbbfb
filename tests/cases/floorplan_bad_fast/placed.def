VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caph_fxs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 140000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1770 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 60000 FS DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_row_buffer.g_bank\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 12150 60000 ) FN ;
    - u_row_buffer.g_bank\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 28000 60000 ) N ;
    - u_row_buffer.g_bank\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 36360 60000 ) FN ;
    - u_row_buffer.g_bank\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 60720 60000 ) N ;
    - u_row_buffer.g_bank\[8\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 69080 60000 ) N ;
    - u_row_buffer.g_bank\[4\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 12150 20000 ) FN ;
    - u_row_buffer.g_bank\[5\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 36510 20000 ) N ;
    - u_row_buffer.g_bank\[6\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 44870 20000 ) E ;
    - u_row_buffer.g_bank\[7\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 69230 10000 ) N ;
    - u_slot_masks.u_cal_a.u_macro fakeram7_64x28 + FIXED ( 80000 50000 ) FN ;
    - u_slot_masks.u_cal_b.u_macro fakeram7_64x28 + FIXED ( 80000 5000 ) FN ;
    - u_compactor.acc_q_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 90000 2160 ) N ;
    - u_phy_port.rx_q_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_phy_port.rx_q_reg\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 120000 2160 ) N ;
    - spare_0_0_nand2x1 NAND2x1_ASAP7_75t_R + FIXED ( 120162 2160 ) N ;
    - spare_0_1_sdfhx1 SDFHx1_ASAP7_75t_R + PLACED ( 120486 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 3000 42 ) N ;
    - phy_clk + NET phy_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 60000 42 ) N ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 99958 50000 ) N ;
    - cli_data[0] + NET cli_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -42 -12 ) ( 42 12 ) + PLACED ( 99958 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 20000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 21000 42 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( u_compactor.acc_q_reg\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - phy_clk ( PIN phy_clk ) ( u_phy_port.rx_q_reg\[0\]$_DFF_P_ CLK ) ( u_phy_port.rx_q_reg\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_compactor.acc_q_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - link_0 ( u_compactor.acc_q_reg\[0\]$_DFF_P_ QN ) ( u_phy_port.rx_q_reg\[0\]$_DFF_P_ SI ) ( u_phy_port.rx_q_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_phy_port.rx_q_reg\[0\]$_DFF_P_ QN ) ( u_phy_port.rx_q_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - cli_data[0] ( PIN cli_data[0] ) ( spare_0_0_nand2x1 Y ) + USE SIGNAL ;
    - spare_0_tie ( spare_0_tie L ) ( spare_0_0_nand2x1 A ) + USE SIGNAL ;
    - spare_0_loose ( spare_0_0_nand2x1 B ) + USE SIGNAL ;
END NETS
END DESIGN
