VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN felis_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 24 ;
    - u_port_xm rtr_port ;
    - u_port_xp rtr_port ;
    - u_port_ym rtr_port ;
    - u_port_yp rtr_port ;
    - inject_register DFFHQNx1_ASAP7_75t_L ;
    - select_register DFFHQNx1_ASAP7_75t_L ;
    - hold9 HB1xp67_ASAP7_75t_L ;
    - inject_inverter INVx1_ASAP7_75t_L ;
    - crossbar_0_0 AO22x1_ASAP7_75t_L ;
    - crossbar_0_1 AO22x1_ASAP7_75t_L ;
    - crossbar_0_2 AO22x1_ASAP7_75t_L ;
    - crossbar_0_3 AO22x1_ASAP7_75t_L ;
    - crossbar_1_0 AO22x1_ASAP7_75t_L ;
    - crossbar_1_1 AO22x1_ASAP7_75t_L ;
    - crossbar_1_2 AO22x1_ASAP7_75t_L ;
    - crossbar_1_3 AO22x1_ASAP7_75t_L ;
    - crossbar_2_0 AO22x1_ASAP7_75t_L ;
    - crossbar_2_1 AO22x1_ASAP7_75t_L ;
    - crossbar_2_2 AO22x1_ASAP7_75t_L ;
    - crossbar_2_3 AO22x1_ASAP7_75t_L ;
    - crossbar_3_0 AO22x1_ASAP7_75t_L ;
    - crossbar_3_1 AO22x1_ASAP7_75t_L ;
    - crossbar_3_2 AO22x1_ASAP7_75t_L ;
    - crossbar_3_3 AO22x1_ASAP7_75t_L ;
END COMPONENTS
NETS 24 ;
    - inject_q ( inject_register QN ) ( hold9 A ) + USE SIGNAL ;
    - inject_late ( hold9 Y ) ( inject_inverter A ) + USE SIGNAL ;
    - crossbar_net_0_0 ( crossbar_0_0 Y ) ( u_port_xm xb_valid ) + USE SIGNAL ;
    - crossbar_net_0_1 ( crossbar_0_1 Y ) ( u_port_xm xb_vc[0] ) + USE SIGNAL ;
    - crossbar_net_0_2 ( crossbar_0_2 Y ) ( u_port_xm xb_flit[0] ) + USE SIGNAL ;
    - crossbar_net_0_3 ( crossbar_0_3 Y ) ( u_port_xm xb_side[0] ) + USE SIGNAL ;
    - crossbar_net_1_0 ( crossbar_1_0 Y ) ( u_port_xp xb_valid ) + USE SIGNAL ;
    - crossbar_net_1_1 ( crossbar_1_1 Y ) ( u_port_xp xb_vc[0] ) + USE SIGNAL ;
    - crossbar_net_1_2 ( crossbar_1_2 Y ) ( u_port_xp xb_flit[0] ) + USE SIGNAL ;
    - crossbar_net_1_3 ( crossbar_1_3 Y ) ( u_port_xp xb_side[0] ) + USE SIGNAL ;
    - crossbar_net_2_0 ( crossbar_2_0 Y ) ( u_port_ym xb_valid ) + USE SIGNAL ;
    - crossbar_net_2_1 ( crossbar_2_1 Y ) ( u_port_ym xb_vc[0] ) + USE SIGNAL ;
    - crossbar_net_2_2 ( crossbar_2_2 Y ) ( u_port_ym xb_flit[0] ) + USE SIGNAL ;
    - crossbar_net_2_3 ( crossbar_2_3 Y ) ( u_port_ym xb_side[0] ) + USE SIGNAL ;
    - crossbar_net_3_0 ( crossbar_3_0 Y ) ( u_port_yp xb_valid ) + USE SIGNAL ;
    - crossbar_net_3_1 ( crossbar_3_1 Y ) ( u_port_yp xb_vc[0] ) + USE SIGNAL ;
    - crossbar_net_3_2 ( crossbar_3_2 Y ) ( u_port_yp xb_flit[0] ) + USE SIGNAL ;
    - crossbar_net_3_3 ( crossbar_3_3 Y ) ( u_port_yp xb_side[0] ) + USE SIGNAL ;
    - inject_n ( inject_inverter Y ) ( crossbar_0_0 A1 ) ( crossbar_0_1 A1 ) ( crossbar_0_2 A1 ) ( crossbar_0_3 A1 ) ( crossbar_1_0 A1 ) ( crossbar_1_1 A1 ) ( crossbar_1_2 A1 ) ( crossbar_1_3 A1 ) ( crossbar_2_0 A1 ) ( crossbar_2_1 A1 ) ( crossbar_2_2 A1 ) ( crossbar_2_3 A1 ) ( crossbar_3_0 A1 ) ( crossbar_3_1 A1 ) ( crossbar_3_2 A1 ) ( crossbar_3_3 A1 ) + USE SIGNAL ;
    - select_q ( select_register QN ) ( crossbar_0_0 A2 ) ( crossbar_0_0 B2 ) ( crossbar_0_1 A2 ) ( crossbar_0_1 B2 ) ( crossbar_0_2 A2 ) ( crossbar_0_2 B2 ) ( crossbar_0_3 A2 ) ( crossbar_0_3 B2 ) ( crossbar_1_0 A2 ) ( crossbar_1_0 B2 ) ( crossbar_1_1 A2 ) ( crossbar_1_1 B2 ) ( crossbar_1_2 A2 ) ( crossbar_1_2 B2 ) ( crossbar_1_3 A2 ) ( crossbar_1_3 B2 ) ( crossbar_2_0 A2 ) ( crossbar_2_0 B2 ) ( crossbar_2_1 A2 ) ( crossbar_2_1 B2 ) ( crossbar_2_2 A2 ) ( crossbar_2_2 B2 ) ( crossbar_2_3 A2 ) ( crossbar_2_3 B2 ) ( crossbar_3_0 A2 ) ( crossbar_3_0 B2 ) ( crossbar_3_1 A2 ) ( crossbar_3_1 B2 ) ( crossbar_3_2 A2 ) ( crossbar_3_2 B2 ) ( crossbar_3_3 A2 ) ( crossbar_3_3 B2 ) + USE SIGNAL ;
    - st_u_port_xm ( u_port_xm st_flit[0] ) ( crossbar_3_0 B1 ) ( crossbar_3_1 B1 ) ( crossbar_3_2 B1 ) ( crossbar_3_3 B1 ) + USE SIGNAL ;
    - st_u_port_xp ( u_port_xp st_flit[0] ) ( crossbar_0_0 B1 ) ( crossbar_0_1 B1 ) ( crossbar_0_2 B1 ) ( crossbar_0_3 B1 ) + USE SIGNAL ;
    - st_u_port_ym ( u_port_ym st_flit[0] ) ( crossbar_1_0 B1 ) ( crossbar_1_1 B1 ) ( crossbar_1_2 B1 ) ( crossbar_1_3 B1 ) + USE SIGNAL ;
    - st_u_port_yp ( u_port_yp st_flit[0] ) ( crossbar_2_0 B1 ) ( crossbar_2_1 B1 ) ( crossbar_2_2 B1 ) ( crossbar_2_3 B1 ) + USE SIGNAL ;
END NETS
END DESIGN
