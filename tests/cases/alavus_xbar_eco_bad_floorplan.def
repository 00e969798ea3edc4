VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alavus_xbar ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 411966 274320 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7589 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 272970 FS DO 7146 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- u_quad_a_host lane_quad + FIXED ( 6102 4050 ) N ;
- u_quad_b_host lane_quad + FIXED ( 196506 4050 ) N ;
- u_quad_a_target lane_quad + FIXED ( 6102 171990 ) FS ;
- u_quad_b_target lane_quad + FIXED ( 196506 171990 ) FS ;
- spare_0_SDFHx1 SDFHx1_ASAP7_75t_L + PLACED ( 380004 50220 ) N ;
- eco_phy_repeater_1 BUFx4_ASAP7_75t_L + PLACED ( 380004 100170 ) N ;
- u_stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 380004 150120 ) N ;
- u_gap_buffer BUFx2_ASAP7_75t_L + PLACED ( 100008 265050 ) N ;
- u_keep_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 400008 260190 ) N ;
- u_chain_17 SDFHx1_ASAP7_75t_L + PLACED ( 50004 120150 ) N ;
- u_chain_18 SDFHx1_ASAP7_75t_L + PLACED ( 60000 120150 ) N ;
- u_chain_19 SDFHx1_ASAP7_75t_L + PLACED ( 70002 120150 ) N ;
END COMPONENTS

PINS 18 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 137160 ) N ;
- clk_axi + NET clk_axi + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 137700 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 136620 ) N ;
- rst_axi_n + NET rst_axi_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 138240 ) N ;
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 100008 ) N ;
- scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 100548 ) N ;
- scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 101088 ) N ;
- scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 101628 ) N ;
- scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 102168 ) N ;
- scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 102708 ) N ;
- scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 103248 ) N ;
- scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 103788 ) N ;
- phy_a_host_rx_valid[0] + NET phy_a_host_rx_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 16102 120 ) N ;
- phy_b_target_rx_data[0] + NET phy_b_target_rx_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 411846 190008 ) N ;
- phy_b_target_rx_data[1] + NET phy_b_target_rx_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 411846 200016 ) N ;
- phy_b_target_rx_data[2] + NET phy_b_target_rx_data[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 411846 195012 ) N ;
- phy_b_target_rx_valid[0] + NET phy_b_target_rx_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 411846 255000 ) N ;
- phy_b_target_tx_valid[0] + NET phy_b_target_tx_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 226506 274200 ) N ;
END PINS

BLOCKAGES 11 ;
- LAYER M1 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER M2 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER M3 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER M4 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER M5 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER M6 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER M7 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER M8 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER M9 RECT ( 386966 249320 ) ( 411966 274320 ) ;
- LAYER Pad RECT ( 386966 249320 ) ( 411966 274320 ) ;
- PLACEMENT RECT ( 386966 249320 ) ( 411966 274320 ) ;
END BLOCKAGES

NETS 18 ;
- clk_core ( PIN clk_core ) ( spare_0_SDFHx1 CLK ) ( u_chain_17 CLK ) ( u_chain_18 CLK ) ;
- clk_axi ( PIN clk_axi ) ( u_chain_19 CLK ) ;
- rst_core_n ( PIN rst_core_n ) ;
- rst_axi_n ( PIN rst_axi_n ) ;
- scan_in[16] ( PIN scan_in[16] ) ( spare_0_SDFHx1 SI ) ;
- scan_out[16] ( PIN scan_out[16] ) ( spare_0_SDFHx1 QN ) ;
- scan_in[17] ( PIN scan_in[17] ) ( u_chain_17 SI ) ;
- scan_out[17] ( PIN scan_out[17] ) ( u_chain_17 QN ) ;
- scan_in[18] ( PIN scan_in[18] ) ( u_chain_18 SI ) ;
- scan_out[18] ( PIN scan_out[18] ) ( u_chain_18 QN ) ;
- scan_in[19] ( PIN scan_in[19] ) ( u_chain_19 SI ) ;
- scan_out[19] ( PIN scan_out[19] ) ( u_chain_19 QN ) ;
- phy_a_host_rx_valid[0] ( PIN phy_a_host_rx_valid[0] ) ( u_quad_a_host phy_rx_valid[0] ) ;
- phy_b_target_rx_data[0] ( PIN phy_b_target_rx_data[0] ) ;
- phy_b_target_rx_data[1] ( PIN phy_b_target_rx_data[1] ) ;
- phy_b_target_rx_data[2] ( PIN phy_b_target_rx_data[2] ) ;
- phy_b_target_rx_valid[0] ( PIN phy_b_target_rx_valid[0] ) ;
- phy_b_target_tx_valid[0] ( PIN phy_b_target_tx_valid[0] ) ;
END NETS

END DESIGN
