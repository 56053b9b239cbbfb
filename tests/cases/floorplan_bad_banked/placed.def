VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caph_fxs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 182000 140000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3274 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 136890 FS DO 3274 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_row_buffer.g_macro\[0\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 12146 109152 ) FN ;
    - u_row_buffer.g_macro\[0\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 36542 109152 ) N ;
    - u_row_buffer.g_macro\[1\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 45026 109152 ) FN ;
    - u_row_buffer.g_macro\[1\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 65386 109152 ) N ;
    - u_row_buffer.g_macro\[2\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 77858 109152 ) N ;
    - u_row_buffer.g_macro\[2\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 102254 109152 ) FN ;
    - u_row_buffer.g_macro\[3\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 12146 77088 ) FN ;
    - u_row_buffer.g_macro\[3\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 36542 77088 ) N ;
    - u_row_buffer.g_macro\[4\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 45026 77088 ) FN ;
    - u_row_buffer.g_macro\[4\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 69422 77088 ) N ;
    - u_row_buffer.g_macro\[7\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 77858 77088 ) FN ;
    - u_row_buffer.g_macro\[7\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 102254 77088 ) N ;
    - u_row_buffer.g_macro\[5\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 12146 45024 ) FN ;
    - u_row_buffer.g_macro\[5\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 36542 45024 ) N ;
    - u_row_buffer.g_macro\[6\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 45026 45024 ) FN ;
    - u_row_buffer.g_macro\[6\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 69422 45024 ) N ;
    - u_row_buffer.g_macro\[8\].u_ram.g_bank\[0\].u_macro fakeregfile_64x64 + FIXED ( 77858 45024 ) FN ;
    - u_row_buffer.g_macro\[8\].u_ram.g_bank\[1\].u_macro fakeregfile_64x64 + FIXED ( 102254 45024 ) N ;
    - u_slot_masks.g_cal\[0\].u_ram.u_macro fakeram7_64x28 + FIXED ( 111618 70656 ) FN ;
    - u_slot_masks.g_cal\[1\].u_ram.u_macro fakeram7_64x28 + FIXED ( 111618 62640 ) FN ;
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
