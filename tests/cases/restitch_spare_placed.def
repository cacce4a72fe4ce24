VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN restitch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 10000 ) ;
COMPONENTS 13 ;
  - a0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
  - spare_g00_dff SDFHx1_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
  - a2 SDFHx1_ASAP7_75t_L + PLACED ( 6000 2000 ) N ;
  - a3 SDFHx1_ASAP7_75t_L + PLACED ( 2000 6000 ) N ;
  - a4 SDFHx1_ASAP7_75t_L + PLACED ( 4000 6000 ) N ;
  - a5 SDFHx1_ASAP7_75t_L + PLACED ( 6000 6000 ) N ;
  - b0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 2000 ) N ;
  - u_x_sync.first_stage SDFHx1_ASAP7_75t_L + PLACED ( 10000 4000 ) N ;
  - b1 SDFHx1_ASAP7_75t_L + PLACED ( 10000 6000 ) N ;
  - clock_a0 BUFx4_ASAP7_75t_L + PLACED ( 4000 3000 ) N ;
  - clock_a1 BUFx4_ASAP7_75t_L + PLACED ( 4000 7000 ) N ;
  - gate_b ICGx1_ASAP7_75t_L + PLACED ( 11000 4000 ) N ;
  - port_buffer_in0 BUFx4_ASAP7_75t_L + PLACED ( 500 1000 ) N ;
END COMPONENTS
PINS 8 ;
  - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9000 ) N ;
  - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9500 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1000 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3000 ) N ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 4000 ) N ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
  - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6000 ) N ;
END PINS
NETS 18 ;
  - clk_a ( PIN clk_a ) ( clock_a0 A ) ( clock_a1 A ) + USE SIGNAL ;
  - clk_b ( PIN clk_b ) ( gate_b CLK ) + USE SIGNAL ;
  - leaf_a0 ( clock_a0 Y ) ( a0 CLK ) ( spare_g00_dff CLK ) ( a2 CLK ) + USE SIGNAL ;
  - leaf_a1 ( clock_a1 Y ) ( a3 CLK ) ( a4 CLK ) ( a5 CLK ) + USE SIGNAL ;
  - leaf_b ( gate_b GCLK ) ( b0 CLK ) ( u_x_sync.first_stage CLK ) ( b1 CLK ) + USE SIGNAL ;
  - scan_in[0] ( PIN scan_in[0] ) ( port_buffer_in0 A ) + USE SIGNAL ;
  - scan_head0 ( port_buffer_in0 Y ) ( a0 SI ) + USE SIGNAL ;
  - a0_qn ( a0 QN ) ( a3 SI ) + USE SIGNAL ;
  - a3_qn ( a3 QN ) ( spare_g00_dff SI ) + USE SIGNAL ;
  - a1_qn ( spare_g00_dff QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
  - scan_in[1] ( PIN scan_in[1] ) ( a4 SI ) + USE SIGNAL ;
  - a4_qn ( a4 QN ) ( a2 SI ) + USE SIGNAL ;
  - a2_qn ( a2 QN ) ( a5 SI ) + USE SIGNAL ;
  - a5_qn ( a5 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
  - scan_in[2] ( PIN scan_in[2] ) ( b0 SI ) + USE SIGNAL ;
  - b0_qn ( b0 QN ) ( u_x_sync.first_stage SI ) + USE SIGNAL ;
  - u_x_sync.first_stage_qn ( u_x_sync.first_stage QN ) ( b1 SI ) + USE SIGNAL ;
  - b1_qn ( b1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
END NETS
END DESIGN
