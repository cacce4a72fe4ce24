VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
    - port_buffer0 BUFx4_ASAP7_75t_L ;
    - out0 DFFHQNx1_ASAP7_75t_L ;
    - port_buffer1 BUFx4_ASAP7_75t_L ;
    - out1 DFFHQNx1_ASAP7_75t_L ;
    - port_buffer2 BUFx4_ASAP7_75t_L ;
    - out2 DFFHQNx1_ASAP7_75t_L ;
    - port_buffer3 BUFx4_ASAP7_75t_L ;
    - out3 DFFHQNx1_ASAP7_75t_L ;
    - gate0 NAND2xp5_ASAP7_75t_L ;
    - hold2 HB1xp67_ASAP7_75t_L ;
    - clock_buffer BUFx4_ASAP7_75t_L ;
END COMPONENTS
NETS 13 ;
    - xb_valid ( PIN xb_valid ) ( port_buffer0 A ) + USE SIGNAL ;
    - xb_vc[0] ( PIN xb_vc[0] ) ( port_buffer1 A ) + USE SIGNAL ;
    - port_net1 ( port_buffer1 Y ) ( out1 D ) + USE SIGNAL ;
    - xb_flit[0] ( PIN xb_flit[0] ) ( port_buffer2 A ) + USE SIGNAL ;
    - port_net2 ( port_buffer2 Y ) ( out2 D ) + USE SIGNAL ;
    - xb_side[0] ( PIN xb_side[0] ) ( port_buffer3 A ) + USE SIGNAL ;
    - port_net3 ( port_buffer3 Y ) ( out3 D ) + USE SIGNAL ;
    - port_net0 ( port_buffer0 Y ) ( gate0 A ) + USE SIGNAL ;
    - gate_net0 ( gate0 Y ) ( hold2 A ) + USE SIGNAL ;
    - hold_net2 ( hold2 Y ) ( out0 D ) + USE SIGNAL ;
    - feedback0 ( out0 QN ) ( gate0 B ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK ;
    - clock_net ( clock_buffer Y ) ( out0 CLK ) ( out1 CLK ) ( out2 CLK ) ( out3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
