VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171072 48000 ) ;
COMPONENTS 352 ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 8640 8100 ) N ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 8802 8100 ) N ;
    - spare_g00_inv0 INVx2_ASAP7_75t_L + FIXED ( 8964 8100 ) N ;
    - spare_g00_inv1 INVx2_ASAP7_75t_L + FIXED ( 9180 8100 ) N ;
    - spare_g00_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 9396 8100 ) N ;
    - spare_g00_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 9612 8100 ) N ;
    - spare_g00_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 9828 8100 ) N ;
    - spare_g00_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 10044 8100 ) N ;
    - spare_g00_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 10260 8100 ) N ;
    - spare_g00_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 10584 8100 ) N ;
    - spare_g00_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 10908 8100 ) N ;
    - spare_g00_buf BUFx4f_ASAP7_75t_L + FIXED ( 11394 8100 ) N ;
    - spare_g00_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 11826 8100 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 8640 24300 ) FS ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 8802 24300 ) FS ;
    - spare_g01_inv0 INVx2_ASAP7_75t_L + FIXED ( 8964 24300 ) FS ;
    - spare_g01_inv1 INVx2_ASAP7_75t_L + FIXED ( 9180 24300 ) FS ;
    - spare_g01_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 9396 24300 ) FS ;
    - spare_g01_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 9612 24300 ) FS ;
    - spare_g01_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 9828 24300 ) FS ;
    - spare_g01_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 10044 24300 ) FS ;
    - spare_g01_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 10260 24300 ) FS ;
    - spare_g01_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 10584 24300 ) FS ;
    - spare_g01_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 10908 24300 ) FS ;
    - spare_g01_buf BUFx4f_ASAP7_75t_L + FIXED ( 11394 24300 ) FS ;
    - spare_g01_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 11826 24300 ) FS ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 8640 40500 ) N ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 8802 40500 ) N ;
    - spare_g02_inv0 INVx2_ASAP7_75t_L + FIXED ( 8964 40500 ) N ;
    - spare_g02_inv1 INVx2_ASAP7_75t_L + FIXED ( 9180 40500 ) N ;
    - spare_g02_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 9396 40500 ) N ;
    - spare_g02_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 9612 40500 ) N ;
    - spare_g02_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 9828 40500 ) N ;
    - spare_g02_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 10044 40500 ) N ;
    - spare_g02_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 10260 40500 ) N ;
    - spare_g02_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 10584 40500 ) N ;
    - spare_g02_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 10908 40500 ) N ;
    - spare_g02_buf BUFx4f_ASAP7_75t_L + FIXED ( 11394 40500 ) N ;
    - spare_g02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 11826 40500 ) N ;
    - spare_g03_tielo TIELOx1_ASAP7_75t_L + FIXED ( 27648 8100 ) N ;
    - spare_g03_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 27810 8100 ) N ;
    - spare_g03_inv0 INVx2_ASAP7_75t_L + FIXED ( 27972 8100 ) N ;
    - spare_g03_inv1 INVx2_ASAP7_75t_L + FIXED ( 28188 8100 ) N ;
    - spare_g03_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 28404 8100 ) N ;
    - spare_g03_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 28620 8100 ) N ;
    - spare_g03_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 28836 8100 ) N ;
    - spare_g03_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 29052 8100 ) N ;
    - spare_g03_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 29268 8100 ) N ;
    - spare_g03_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 29592 8100 ) N ;
    - spare_g03_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 29916 8100 ) N ;
    - spare_g03_buf BUFx4f_ASAP7_75t_L + FIXED ( 30402 8100 ) N ;
    - spare_g03_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 30834 8100 ) N ;
    - spare_g04_tielo TIELOx1_ASAP7_75t_L + FIXED ( 27648 24300 ) FS ;
    - spare_g04_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 27810 24300 ) FS ;
    - spare_g04_inv0 INVx2_ASAP7_75t_L + FIXED ( 27972 24300 ) FS ;
    - spare_g04_inv1 INVx2_ASAP7_75t_L + FIXED ( 28188 24300 ) FS ;
    - spare_g04_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 28404 24300 ) FS ;
    - spare_g04_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 28620 24300 ) FS ;
    - spare_g04_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 28836 24300 ) FS ;
    - spare_g04_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 29052 24300 ) FS ;
    - spare_g04_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 29268 24300 ) FS ;
    - spare_g04_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 29592 24300 ) FS ;
    - spare_g04_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 29916 24300 ) FS ;
    - spare_g04_buf BUFx4f_ASAP7_75t_L + FIXED ( 30402 24300 ) FS ;
    - spare_g04_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 30834 24300 ) FS ;
    - spare_g05_tielo TIELOx1_ASAP7_75t_L + FIXED ( 27648 40500 ) N ;
    - spare_g05_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 27810 40500 ) N ;
    - spare_g05_inv0 INVx2_ASAP7_75t_L + FIXED ( 27972 40500 ) N ;
    - spare_g05_inv1 INVx2_ASAP7_75t_L + FIXED ( 28188 40500 ) N ;
    - spare_g05_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 28404 40500 ) N ;
    - spare_g05_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 28620 40500 ) N ;
    - spare_g05_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 28836 40500 ) N ;
    - spare_g05_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 29052 40500 ) N ;
    - spare_g05_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 29268 40500 ) N ;
    - spare_g05_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 29592 40500 ) N ;
    - spare_g05_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 29916 40500 ) N ;
    - spare_g05_buf BUFx4f_ASAP7_75t_L + FIXED ( 30402 40500 ) N ;
    - spare_g05_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 30834 40500 ) N ;
    - spare_g06_tielo TIELOx1_ASAP7_75t_L + FIXED ( 46656 8100 ) N ;
    - spare_g06_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 46818 8100 ) N ;
    - spare_g06_inv0 INVx2_ASAP7_75t_L + FIXED ( 46980 8100 ) N ;
    - spare_g06_inv1 INVx2_ASAP7_75t_L + FIXED ( 47196 8100 ) N ;
    - spare_g06_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 47412 8100 ) N ;
    - spare_g06_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 47628 8100 ) N ;
    - spare_g06_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 47844 8100 ) N ;
    - spare_g06_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 48060 8100 ) N ;
    - spare_g06_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 48276 8100 ) N ;
    - spare_g06_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 48600 8100 ) N ;
    - spare_g06_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 48924 8100 ) N ;
    - spare_g06_buf BUFx4f_ASAP7_75t_L + FIXED ( 49410 8100 ) N ;
    - spare_g06_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 49842 8100 ) N ;
    - spare_g07_tielo TIELOx1_ASAP7_75t_L + FIXED ( 46656 24300 ) FS ;
    - spare_g07_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 46818 24300 ) FS ;
    - spare_g07_inv0 INVx2_ASAP7_75t_L + FIXED ( 46980 24300 ) FS ;
    - spare_g07_inv1 INVx2_ASAP7_75t_L + FIXED ( 47196 24300 ) FS ;
    - spare_g07_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 47412 24300 ) FS ;
    - spare_g07_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 47628 24300 ) FS ;
    - spare_g07_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 47844 24300 ) FS ;
    - spare_g07_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 48060 24300 ) FS ;
    - spare_g07_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 48276 24300 ) FS ;
    - spare_g07_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 48600 24300 ) FS ;
    - spare_g07_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 48924 24300 ) FS ;
    - spare_g07_buf BUFx4f_ASAP7_75t_L + FIXED ( 49410 24300 ) FS ;
    - spare_g07_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 49842 24300 ) FS ;
    - spare_g08_tielo TIELOx1_ASAP7_75t_L + FIXED ( 46656 40500 ) N ;
    - spare_g08_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 46818 40500 ) N ;
    - spare_g08_inv0 INVx2_ASAP7_75t_L + FIXED ( 46980 40500 ) N ;
    - spare_g08_inv1 INVx2_ASAP7_75t_L + FIXED ( 47196 40500 ) N ;
    - spare_g08_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 47412 40500 ) N ;
    - spare_g08_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 47628 40500 ) N ;
    - spare_g08_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 47844 40500 ) N ;
    - spare_g08_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 48060 40500 ) N ;
    - spare_g08_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 48276 40500 ) N ;
    - spare_g08_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 48600 40500 ) N ;
    - spare_g08_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 48924 40500 ) N ;
    - spare_g08_buf BUFx4f_ASAP7_75t_L + FIXED ( 49410 40500 ) N ;
    - spare_g08_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 49842 40500 ) N ;
    - spare_g09_tielo TIELOx1_ASAP7_75t_L + FIXED ( 65664 8100 ) N ;
    - spare_g09_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 65826 8100 ) N ;
    - spare_g09_inv0 INVx2_ASAP7_75t_L + FIXED ( 65988 8100 ) N ;
    - spare_g09_inv1 INVx2_ASAP7_75t_L + FIXED ( 66204 8100 ) N ;
    - spare_g09_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 66420 8100 ) N ;
    - spare_g09_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 66636 8100 ) N ;
    - spare_g09_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 66852 8100 ) N ;
    - spare_g09_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 67068 8100 ) N ;
    - spare_g09_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 67284 8100 ) N ;
    - spare_g09_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 67608 8100 ) N ;
    - spare_g09_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 67932 8100 ) N ;
    - spare_g09_buf BUFx4f_ASAP7_75t_L + FIXED ( 68418 8100 ) N ;
    - spare_g09_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 68850 8100 ) N ;
    - spare_g10_tielo TIELOx1_ASAP7_75t_L + FIXED ( 65664 24300 ) FS ;
    - spare_g10_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 65826 24300 ) FS ;
    - spare_g10_inv0 INVx2_ASAP7_75t_L + FIXED ( 65988 24300 ) FS ;
    - spare_g10_inv1 INVx2_ASAP7_75t_L + FIXED ( 66204 24300 ) FS ;
    - spare_g10_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 66420 24300 ) FS ;
    - spare_g10_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 66636 24300 ) FS ;
    - spare_g10_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 66852 24300 ) FS ;
    - spare_g10_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 67068 24300 ) FS ;
    - spare_g10_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 67284 24300 ) FS ;
    - spare_g10_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 67608 24300 ) FS ;
    - spare_g10_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 67932 24300 ) FS ;
    - spare_g10_buf BUFx4f_ASAP7_75t_L + FIXED ( 68418 24300 ) FS ;
    - spare_g10_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 68850 24300 ) FS ;
    - spare_g11_tielo TIELOx1_ASAP7_75t_L + FIXED ( 65664 40500 ) N ;
    - spare_g11_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 65826 40500 ) N ;
    - spare_g11_inv0 INVx2_ASAP7_75t_L + FIXED ( 65988 40500 ) N ;
    - spare_g11_inv1 INVx2_ASAP7_75t_L + FIXED ( 66204 40500 ) N ;
    - spare_g11_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 66420 40500 ) N ;
    - spare_g11_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 66636 40500 ) N ;
    - spare_g11_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 66852 40500 ) N ;
    - spare_g11_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 67068 40500 ) N ;
    - spare_g11_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 67284 40500 ) N ;
    - spare_g11_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 67608 40500 ) N ;
    - spare_g11_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 67932 40500 ) N ;
    - spare_g11_buf BUFx4f_ASAP7_75t_L + FIXED ( 68418 40500 ) N ;
    - spare_g11_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 68850 40500 ) N ;
    - spare_g12_tielo TIELOx1_ASAP7_75t_L + FIXED ( 84672 8100 ) N ;
    - spare_g12_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 84834 8100 ) N ;
    - spare_g12_inv0 INVx2_ASAP7_75t_L + FIXED ( 84996 8100 ) N ;
    - spare_g12_inv1 INVx2_ASAP7_75t_L + FIXED ( 85212 8100 ) N ;
    - spare_g12_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 85428 8100 ) N ;
    - spare_g12_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 85644 8100 ) N ;
    - spare_g12_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 85860 8100 ) N ;
    - spare_g12_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 86076 8100 ) N ;
    - spare_g12_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 86292 8100 ) N ;
    - spare_g12_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 86616 8100 ) N ;
    - spare_g12_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 86940 8100 ) N ;
    - spare_g12_buf BUFx4f_ASAP7_75t_L + FIXED ( 87426 8100 ) N ;
    - spare_g12_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 87858 8100 ) N ;
    - spare_g13_tielo TIELOx1_ASAP7_75t_L + FIXED ( 84672 24300 ) FS ;
    - spare_g13_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 84834 24300 ) FS ;
    - spare_g13_inv0 INVx2_ASAP7_75t_L + FIXED ( 84996 24300 ) FS ;
    - spare_g13_inv1 INVx2_ASAP7_75t_L + FIXED ( 85212 24300 ) FS ;
    - spare_g13_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 85428 24300 ) FS ;
    - spare_g13_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 85644 24300 ) FS ;
    - spare_g13_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 85860 24300 ) FS ;
    - spare_g13_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 86076 24300 ) FS ;
    - spare_g13_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 86292 24300 ) FS ;
    - spare_g13_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 86616 24300 ) FS ;
    - spare_g13_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 86940 24300 ) FS ;
    - spare_g13_buf BUFx4f_ASAP7_75t_L + FIXED ( 87426 24300 ) FS ;
    - spare_g13_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 87858 24300 ) FS ;
    - spare_g14_tielo TIELOx1_ASAP7_75t_L + FIXED ( 84672 40500 ) N ;
    - spare_g14_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 84834 40500 ) N ;
    - spare_g14_inv0 INVx2_ASAP7_75t_L + FIXED ( 84996 40500 ) N ;
    - spare_g14_inv1 INVx2_ASAP7_75t_L + FIXED ( 85212 40500 ) N ;
    - spare_g14_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 85428 40500 ) N ;
    - spare_g14_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 85644 40500 ) N ;
    - spare_g14_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 85860 40500 ) N ;
    - spare_g14_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 86076 40500 ) N ;
    - spare_g14_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 86292 40500 ) N ;
    - spare_g14_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 86616 40500 ) N ;
    - spare_g14_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 86940 40500 ) N ;
    - spare_g14_buf BUFx4f_ASAP7_75t_L + FIXED ( 87426 40500 ) N ;
    - spare_g14_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 87858 40500 ) N ;
    - spare_g15_tielo TIELOx1_ASAP7_75t_L + FIXED ( 103680 8100 ) N ;
    - spare_g15_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 103842 8100 ) N ;
    - spare_g15_inv0 INVx2_ASAP7_75t_L + FIXED ( 104004 8100 ) N ;
    - spare_g15_inv1 INVx2_ASAP7_75t_L + FIXED ( 104220 8100 ) N ;
    - spare_g15_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 104436 8100 ) N ;
    - spare_g15_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 104652 8100 ) N ;
    - spare_g15_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 104868 8100 ) N ;
    - spare_g15_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 105084 8100 ) N ;
    - spare_g15_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 105300 8100 ) N ;
    - spare_g15_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 105624 8100 ) N ;
    - spare_g15_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 105948 8100 ) N ;
    - spare_g15_buf BUFx4f_ASAP7_75t_L + FIXED ( 106434 8100 ) N ;
    - spare_g15_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 106866 8100 ) N ;
    - spare_g16_tielo TIELOx1_ASAP7_75t_L + FIXED ( 103680 24300 ) FS ;
    - spare_g16_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 103842 24300 ) FS ;
    - spare_g16_inv0 INVx2_ASAP7_75t_L + FIXED ( 104004 24300 ) FS ;
    - spare_g16_inv1 INVx2_ASAP7_75t_L + FIXED ( 104220 24300 ) FS ;
    - spare_g16_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 104436 24300 ) FS ;
    - spare_g16_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 104652 24300 ) FS ;
    - spare_g16_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 104868 24300 ) FS ;
    - spare_g16_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 105084 24300 ) FS ;
    - spare_g16_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 105300 24300 ) FS ;
    - spare_g16_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 105624 24300 ) FS ;
    - spare_g16_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 105948 24300 ) FS ;
    - spare_g16_buf BUFx4f_ASAP7_75t_L + FIXED ( 106434 24300 ) FS ;
    - spare_g16_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 106866 24300 ) FS ;
    - spare_g17_tielo TIELOx1_ASAP7_75t_L + FIXED ( 103680 40500 ) N ;
    - spare_g17_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 103842 40500 ) N ;
    - spare_g17_inv0 INVx2_ASAP7_75t_L + FIXED ( 104004 40500 ) N ;
    - spare_g17_inv1 INVx2_ASAP7_75t_L + FIXED ( 104220 40500 ) N ;
    - spare_g17_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 104436 40500 ) N ;
    - spare_g17_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 104652 40500 ) N ;
    - spare_g17_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 104868 40500 ) N ;
    - spare_g17_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 105084 40500 ) N ;
    - spare_g17_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 105300 40500 ) N ;
    - spare_g17_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 105624 40500 ) N ;
    - spare_g17_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 105948 40500 ) N ;
    - spare_g17_buf BUFx4f_ASAP7_75t_L + FIXED ( 106434 40500 ) N ;
    - spare_g17_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 106866 40500 ) N ;
    - spare_g18_tielo TIELOx1_ASAP7_75t_L + FIXED ( 122688 8100 ) N ;
    - spare_g18_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 122850 8100 ) N ;
    - spare_g18_inv0 INVx2_ASAP7_75t_L + FIXED ( 123012 8100 ) N ;
    - spare_g18_inv1 INVx2_ASAP7_75t_L + FIXED ( 123228 8100 ) N ;
    - spare_g18_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 123444 8100 ) N ;
    - spare_g18_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 123660 8100 ) N ;
    - spare_g18_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 123876 8100 ) N ;
    - spare_g18_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 124092 8100 ) N ;
    - spare_g18_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 124308 8100 ) N ;
    - spare_g18_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 124632 8100 ) N ;
    - spare_g18_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 124956 8100 ) N ;
    - spare_g18_buf BUFx4f_ASAP7_75t_L + FIXED ( 125442 8100 ) N ;
    - spare_g18_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 125874 8100 ) N ;
    - spare_g19_tielo TIELOx1_ASAP7_75t_L + FIXED ( 122688 24300 ) FS ;
    - spare_g19_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 122850 24300 ) FS ;
    - spare_g19_inv0 INVx2_ASAP7_75t_L + FIXED ( 123012 24300 ) FS ;
    - spare_g19_inv1 INVx2_ASAP7_75t_L + FIXED ( 123228 24300 ) FS ;
    - spare_g19_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 123444 24300 ) FS ;
    - spare_g19_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 123660 24300 ) FS ;
    - spare_g19_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 123876 24300 ) FS ;
    - spare_g19_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 124092 24300 ) FS ;
    - spare_g19_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 124308 24300 ) FS ;
    - spare_g19_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 124632 24300 ) FS ;
    - spare_g19_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 124956 24300 ) FS ;
    - spare_g19_buf BUFx4f_ASAP7_75t_L + FIXED ( 125442 24300 ) FS ;
    - spare_g19_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 125874 24300 ) FS ;
    - spare_g20_tielo TIELOx1_ASAP7_75t_L + FIXED ( 122688 40500 ) N ;
    - spare_g20_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 122850 40500 ) N ;
    - spare_g20_inv0 INVx2_ASAP7_75t_L + FIXED ( 123012 40500 ) N ;
    - spare_g20_inv1 INVx2_ASAP7_75t_L + FIXED ( 123228 40500 ) N ;
    - spare_g20_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 123444 40500 ) N ;
    - spare_g20_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 123660 40500 ) N ;
    - spare_g20_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 123876 40500 ) N ;
    - spare_g20_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 124092 40500 ) N ;
    - spare_g20_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 124308 40500 ) N ;
    - spare_g20_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 124632 40500 ) N ;
    - spare_g20_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 124956 40500 ) N ;
    - spare_g20_buf BUFx4f_ASAP7_75t_L + FIXED ( 125442 40500 ) N ;
    - spare_g20_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 125874 40500 ) N ;
    - spare_g21_tielo TIELOx1_ASAP7_75t_L + FIXED ( 141696 8100 ) N ;
    - spare_g21_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 141858 8100 ) N ;
    - spare_g21_inv0 INVx2_ASAP7_75t_L + FIXED ( 142020 8100 ) N ;
    - spare_g21_inv1 INVx2_ASAP7_75t_L + FIXED ( 142236 8100 ) N ;
    - spare_g21_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 142452 8100 ) N ;
    - spare_g21_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 142668 8100 ) N ;
    - spare_g21_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 142884 8100 ) N ;
    - spare_g21_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 143100 8100 ) N ;
    - spare_g21_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 143316 8100 ) N ;
    - spare_g21_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 143640 8100 ) N ;
    - spare_g21_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 143964 8100 ) N ;
    - spare_g21_buf BUFx4f_ASAP7_75t_L + FIXED ( 144450 8100 ) N ;
    - spare_g21_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 144882 8100 ) N ;
    - spare_g22_tielo TIELOx1_ASAP7_75t_L + FIXED ( 141696 24300 ) FS ;
    - spare_g22_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 141858 24300 ) FS ;
    - spare_g22_inv0 INVx2_ASAP7_75t_L + FIXED ( 142020 24300 ) FS ;
    - spare_g22_inv1 INVx2_ASAP7_75t_L + FIXED ( 142236 24300 ) FS ;
    - spare_g22_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 142452 24300 ) FS ;
    - spare_g22_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 142668 24300 ) FS ;
    - spare_g22_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 142884 24300 ) FS ;
    - spare_g22_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 143100 24300 ) FS ;
    - spare_g22_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 143316 24300 ) FS ;
    - spare_g22_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 143640 24300 ) FS ;
    - spare_g22_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 143964 24300 ) FS ;
    - spare_g22_buf BUFx4f_ASAP7_75t_L + FIXED ( 144450 24300 ) FS ;
    - spare_g22_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 144882 24300 ) FS ;
    - spare_g23_tielo TIELOx1_ASAP7_75t_L + FIXED ( 141696 40500 ) N ;
    - spare_g23_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 141858 40500 ) N ;
    - spare_g23_inv0 INVx2_ASAP7_75t_L + FIXED ( 142020 40500 ) N ;
    - spare_g23_inv1 INVx2_ASAP7_75t_L + FIXED ( 142236 40500 ) N ;
    - spare_g23_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 142452 40500 ) N ;
    - spare_g23_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 142668 40500 ) N ;
    - spare_g23_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 142884 40500 ) N ;
    - spare_g23_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 143100 40500 ) N ;
    - spare_g23_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 143316 40500 ) N ;
    - spare_g23_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 143640 40500 ) N ;
    - spare_g23_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 143964 40500 ) N ;
    - spare_g23_buf BUFx4f_ASAP7_75t_L + FIXED ( 144450 40500 ) N ;
    - spare_g23_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 144882 40500 ) N ;
    - spare_g24_tielo TIELOx1_ASAP7_75t_L + FIXED ( 160704 8100 ) N ;
    - spare_g24_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 160866 8100 ) N ;
    - spare_g24_inv0 INVx2_ASAP7_75t_L + FIXED ( 161028 8100 ) N ;
    - spare_g24_inv1 INVx2_ASAP7_75t_L + FIXED ( 161244 8100 ) N ;
    - spare_g24_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 161460 8100 ) N ;
    - spare_g24_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 161676 8100 ) N ;
    - spare_g24_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 161892 8100 ) N ;
    - spare_g24_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 162108 8100 ) N ;
    - spare_g24_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 162324 8100 ) N ;
    - spare_g24_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 162648 8100 ) N ;
    - spare_g24_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 162972 8100 ) N ;
    - spare_g24_buf BUFx4f_ASAP7_75t_L + FIXED ( 163458 8100 ) N ;
    - spare_g24_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 163890 8100 ) N ;
    - spare_g25_tielo TIELOx1_ASAP7_75t_L + FIXED ( 160704 24300 ) FS ;
    - spare_g25_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 160866 24300 ) FS ;
    - spare_g25_inv0 INVx2_ASAP7_75t_L + FIXED ( 161028 24300 ) FS ;
    - spare_g25_inv1 INVx2_ASAP7_75t_L + FIXED ( 161244 24300 ) FS ;
    - spare_g25_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 161460 24300 ) FS ;
    - spare_g25_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 161676 24300 ) FS ;
    - spare_g25_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 161892 24300 ) FS ;
    - spare_g25_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 162108 24300 ) FS ;
    - spare_g25_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 162324 24300 ) FS ;
    - spare_g25_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 162648 24300 ) FS ;
    - spare_g25_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 162972 24300 ) FS ;
    - spare_g25_buf BUFx4f_ASAP7_75t_L + FIXED ( 163458 24300 ) FS ;
    - spare_g25_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 163890 24300 ) FS ;
    - spare_g26_tielo TIELOx1_ASAP7_75t_L + FIXED ( 160704 40500 ) N ;
    - spare_g26_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 160866 40500 ) N ;
    - spare_g26_inv0 INVx2_ASAP7_75t_L + FIXED ( 161028 40500 ) N ;
    - spare_g26_inv1 INVx2_ASAP7_75t_L + FIXED ( 161244 40500 ) N ;
    - spare_g26_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 161460 40500 ) N ;
    - spare_g26_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 161676 40500 ) N ;
    - spare_g26_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 161892 40500 ) N ;
    - spare_g26_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 162108 40500 ) N ;
    - spare_g26_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 162324 40500 ) N ;
    - spare_g26_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 162648 40500 ) N ;
    - spare_g26_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 162972 40500 ) N ;
    - spare_g26_buf BUFx4f_ASAP7_75t_L + FIXED ( 163458 40500 ) N ;
    - spare_g26_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 163890 40500 ) N ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 29 ;
    - spare_g00_low ( spare_g00_tielo L ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A ) ( spare_g00_nand1 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_aoi22 A1 ) ( spare_g00_aoi22 A2 ) ( spare_g00_aoi22 B1 ) ( spare_g00_aoi22 B2 ) ( spare_g00_oai22 A1 ) ( spare_g00_oai22 A2 ) ( spare_g00_oai22 B1 ) ( spare_g00_oai22 B2 ) ( spare_g00_xor2 A ) ( spare_g00_xor2 B ) ( spare_g00_buf A ) ( spare_g00_dff D ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tielo L ) ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) ( spare_g01_nor1 A ) ( spare_g01_nor1 B ) ( spare_g01_aoi22 A1 ) ( spare_g01_aoi22 A2 ) ( spare_g01_aoi22 B1 ) ( spare_g01_aoi22 B2 ) ( spare_g01_oai22 A1 ) ( spare_g01_oai22 A2 ) ( spare_g01_oai22 B1 ) ( spare_g01_oai22 B2 ) ( spare_g01_xor2 A ) ( spare_g01_xor2 B ) ( spare_g01_buf A ) ( spare_g01_dff D ) + USE SIGNAL ;
    - spare_g02_low ( spare_g02_tielo L ) ( spare_g02_inv0 A ) ( spare_g02_inv1 A ) ( spare_g02_nand0 A ) ( spare_g02_nand0 B ) ( spare_g02_nand1 A ) ( spare_g02_nand1 B ) ( spare_g02_nor0 A ) ( spare_g02_nor0 B ) ( spare_g02_nor1 A ) ( spare_g02_nor1 B ) ( spare_g02_aoi22 A1 ) ( spare_g02_aoi22 A2 ) ( spare_g02_aoi22 B1 ) ( spare_g02_aoi22 B2 ) ( spare_g02_oai22 A1 ) ( spare_g02_oai22 A2 ) ( spare_g02_oai22 B1 ) ( spare_g02_oai22 B2 ) ( spare_g02_xor2 A ) ( spare_g02_xor2 B ) ( spare_g02_buf A ) ( spare_g02_dff D ) + USE SIGNAL ;
    - spare_g03_low ( spare_g03_tielo L ) ( spare_g03_inv0 A ) ( spare_g03_inv1 A ) ( spare_g03_nand0 A ) ( spare_g03_nand0 B ) ( spare_g03_nand1 A ) ( spare_g03_nand1 B ) ( spare_g03_nor0 A ) ( spare_g03_nor0 B ) ( spare_g03_nor1 A ) ( spare_g03_nor1 B ) ( spare_g03_aoi22 A1 ) ( spare_g03_aoi22 A2 ) ( spare_g03_aoi22 B1 ) ( spare_g03_aoi22 B2 ) ( spare_g03_oai22 A1 ) ( spare_g03_oai22 A2 ) ( spare_g03_oai22 B1 ) ( spare_g03_oai22 B2 ) ( spare_g03_xor2 A ) ( spare_g03_xor2 B ) ( spare_g03_buf A ) ( spare_g03_dff D ) + USE SIGNAL ;
    - spare_g04_low ( spare_g04_tielo L ) ( spare_g04_inv0 A ) ( spare_g04_inv1 A ) ( spare_g04_nand0 A ) ( spare_g04_nand0 B ) ( spare_g04_nand1 A ) ( spare_g04_nand1 B ) ( spare_g04_nor0 A ) ( spare_g04_nor0 B ) ( spare_g04_nor1 A ) ( spare_g04_nor1 B ) ( spare_g04_aoi22 A1 ) ( spare_g04_aoi22 A2 ) ( spare_g04_aoi22 B1 ) ( spare_g04_aoi22 B2 ) ( spare_g04_oai22 A1 ) ( spare_g04_oai22 A2 ) ( spare_g04_oai22 B1 ) ( spare_g04_oai22 B2 ) ( spare_g04_xor2 A ) ( spare_g04_xor2 B ) ( spare_g04_buf A ) ( spare_g04_dff D ) + USE SIGNAL ;
    - spare_g05_low ( spare_g05_tielo L ) ( spare_g05_inv0 A ) ( spare_g05_inv1 A ) ( spare_g05_nand0 A ) ( spare_g05_nand0 B ) ( spare_g05_nand1 A ) ( spare_g05_nand1 B ) ( spare_g05_nor0 A ) ( spare_g05_nor0 B ) ( spare_g05_nor1 A ) ( spare_g05_nor1 B ) ( spare_g05_aoi22 A1 ) ( spare_g05_aoi22 A2 ) ( spare_g05_aoi22 B1 ) ( spare_g05_aoi22 B2 ) ( spare_g05_oai22 A1 ) ( spare_g05_oai22 A2 ) ( spare_g05_oai22 B1 ) ( spare_g05_oai22 B2 ) ( spare_g05_xor2 A ) ( spare_g05_xor2 B ) ( spare_g05_buf A ) ( spare_g05_dff D ) + USE SIGNAL ;
    - spare_g06_low ( spare_g06_tielo L ) ( spare_g06_inv0 A ) ( spare_g06_inv1 A ) ( spare_g06_nand0 A ) ( spare_g06_nand0 B ) ( spare_g06_nand1 A ) ( spare_g06_nand1 B ) ( spare_g06_nor0 A ) ( spare_g06_nor0 B ) ( spare_g06_nor1 A ) ( spare_g06_nor1 B ) ( spare_g06_aoi22 A1 ) ( spare_g06_aoi22 A2 ) ( spare_g06_aoi22 B1 ) ( spare_g06_aoi22 B2 ) ( spare_g06_oai22 A1 ) ( spare_g06_oai22 A2 ) ( spare_g06_oai22 B1 ) ( spare_g06_oai22 B2 ) ( spare_g06_xor2 A ) ( spare_g06_xor2 B ) ( spare_g06_buf A ) ( spare_g06_dff D ) + USE SIGNAL ;
    - spare_g07_low ( spare_g07_tielo L ) ( spare_g07_inv0 A ) ( spare_g07_inv1 A ) ( spare_g07_nand0 A ) ( spare_g07_nand0 B ) ( spare_g07_nand1 A ) ( spare_g07_nand1 B ) ( spare_g07_nor0 A ) ( spare_g07_nor0 B ) ( spare_g07_nor1 A ) ( spare_g07_nor1 B ) ( spare_g07_aoi22 A1 ) ( spare_g07_aoi22 A2 ) ( spare_g07_aoi22 B1 ) ( spare_g07_aoi22 B2 ) ( spare_g07_oai22 A1 ) ( spare_g07_oai22 A2 ) ( spare_g07_oai22 B1 ) ( spare_g07_oai22 B2 ) ( spare_g07_xor2 A ) ( spare_g07_xor2 B ) ( spare_g07_buf A ) ( spare_g07_dff D ) + USE SIGNAL ;
    - spare_g08_low ( spare_g08_tielo L ) ( spare_g08_inv0 A ) ( spare_g08_inv1 A ) ( spare_g08_nand0 A ) ( spare_g08_nand0 B ) ( spare_g08_nand1 A ) ( spare_g08_nand1 B ) ( spare_g08_nor0 A ) ( spare_g08_nor0 B ) ( spare_g08_nor1 A ) ( spare_g08_nor1 B ) ( spare_g08_aoi22 A1 ) ( spare_g08_aoi22 A2 ) ( spare_g08_aoi22 B1 ) ( spare_g08_oai22 A1 ) ( spare_g08_oai22 A2 ) ( spare_g08_oai22 B1 ) ( spare_g08_oai22 B2 ) ( spare_g08_xor2 A ) ( spare_g08_xor2 B ) ( spare_g08_buf A ) ( spare_g08_dff D ) + USE SIGNAL ;
    - spare_g09_low ( spare_g09_tielo L ) ( spare_g09_inv0 A ) ( spare_g09_inv1 A ) ( spare_g09_nand0 A ) ( spare_g09_nand0 B ) ( spare_g09_nand1 A ) ( spare_g09_nand1 B ) ( spare_g09_nor0 A ) ( spare_g09_nor0 B ) ( spare_g09_nor1 A ) ( spare_g09_nor1 B ) ( spare_g09_aoi22 A1 ) ( spare_g09_aoi22 A2 ) ( spare_g09_aoi22 B1 ) ( spare_g09_aoi22 B2 ) ( spare_g09_oai22 A1 ) ( spare_g09_oai22 A2 ) ( spare_g09_oai22 B1 ) ( spare_g09_oai22 B2 ) ( spare_g09_xor2 A ) ( spare_g09_xor2 B ) ( spare_g09_buf A ) ( spare_g09_dff D ) + USE SIGNAL ;
    - spare_g10_low ( spare_g10_tielo L ) ( spare_g10_inv0 A ) ( spare_g10_inv1 A ) ( spare_g10_nand0 A ) ( spare_g10_nand0 B ) ( spare_g10_nand1 A ) ( spare_g10_nand1 B ) ( spare_g10_nor0 A ) ( spare_g10_nor0 B ) ( spare_g10_nor1 A ) ( spare_g10_nor1 B ) ( spare_g10_aoi22 A1 ) ( spare_g10_aoi22 A2 ) ( spare_g10_aoi22 B1 ) ( spare_g10_aoi22 B2 ) ( spare_g10_oai22 A1 ) ( spare_g10_oai22 A2 ) ( spare_g10_oai22 B1 ) ( spare_g10_oai22 B2 ) ( spare_g10_xor2 A ) ( spare_g10_xor2 B ) ( spare_g10_buf A ) ( spare_g10_dff D ) + USE SIGNAL ;
    - spare_g11_low ( spare_g11_tielo L ) ( spare_g11_inv0 A ) ( spare_g11_inv1 A ) ( spare_g11_nand0 A ) ( spare_g11_nand0 B ) ( spare_g11_nand1 A ) ( spare_g11_nand1 B ) ( spare_g11_nor0 A ) ( spare_g11_nor0 B ) ( spare_g11_nor1 A ) ( spare_g11_nor1 B ) ( spare_g11_aoi22 A1 ) ( spare_g11_aoi22 A2 ) ( spare_g11_aoi22 B1 ) ( spare_g11_aoi22 B2 ) ( spare_g11_oai22 A1 ) ( spare_g11_oai22 A2 ) ( spare_g11_oai22 B1 ) ( spare_g11_oai22 B2 ) ( spare_g11_xor2 A ) ( spare_g11_xor2 B ) ( spare_g11_buf A ) ( spare_g11_dff D ) + USE SIGNAL ;
    - spare_g12_low ( spare_g12_tielo L ) ( spare_g12_inv0 A ) ( spare_g12_inv1 A ) ( spare_g12_nand0 A ) ( spare_g12_nand0 B ) ( spare_g12_nand1 A ) ( spare_g12_nand1 B ) ( spare_g12_nor0 A ) ( spare_g12_nor0 B ) ( spare_g12_nor1 A ) ( spare_g12_nor1 B ) ( spare_g12_aoi22 A1 ) ( spare_g12_aoi22 A2 ) ( spare_g12_aoi22 B1 ) ( spare_g12_aoi22 B2 ) ( spare_g12_oai22 A1 ) ( spare_g12_oai22 A2 ) ( spare_g12_oai22 B1 ) ( spare_g12_oai22 B2 ) ( spare_g12_xor2 A ) ( spare_g12_xor2 B ) ( spare_g12_buf A ) ( spare_g12_dff D ) + USE SIGNAL ;
    - spare_g13_low ( spare_g13_tielo L ) ( spare_g13_inv0 A ) ( spare_g13_inv1 A ) ( spare_g13_nand0 A ) ( spare_g13_nand0 B ) ( spare_g13_nand1 A ) ( spare_g13_nand1 B ) ( spare_g13_nor0 A ) ( spare_g13_nor0 B ) ( spare_g13_nor1 A ) ( spare_g13_nor1 B ) ( spare_g13_aoi22 A1 ) ( spare_g13_aoi22 A2 ) ( spare_g13_aoi22 B1 ) ( spare_g13_aoi22 B2 ) ( spare_g13_oai22 A1 ) ( spare_g13_oai22 A2 ) ( spare_g13_oai22 B1 ) ( spare_g13_oai22 B2 ) ( spare_g13_xor2 A ) ( spare_g13_xor2 B ) ( spare_g13_buf A ) ( spare_g13_dff D ) + USE SIGNAL ;
    - spare_g14_low ( spare_g14_tielo L ) ( spare_g14_inv0 A ) ( spare_g14_inv1 A ) ( spare_g14_nand0 A ) ( spare_g14_nand0 B ) ( spare_g14_nand1 A ) ( spare_g14_nand1 B ) ( spare_g14_nor0 A ) ( spare_g14_nor0 B ) ( spare_g14_nor1 A ) ( spare_g14_nor1 B ) ( spare_g14_aoi22 A1 ) ( spare_g14_aoi22 A2 ) ( spare_g14_aoi22 B1 ) ( spare_g14_aoi22 B2 ) ( spare_g14_oai22 A1 ) ( spare_g14_oai22 A2 ) ( spare_g14_oai22 B1 ) ( spare_g14_oai22 B2 ) ( spare_g14_xor2 A ) ( spare_g14_xor2 B ) ( spare_g14_buf A ) ( spare_g14_dff D ) + USE SIGNAL ;
    - spare_g15_low ( spare_g15_tielo L ) ( spare_g15_inv0 A ) ( spare_g15_inv1 A ) ( spare_g15_nand0 A ) ( spare_g15_nand0 B ) ( spare_g15_nand1 A ) ( spare_g15_nand1 B ) ( spare_g15_nor0 A ) ( spare_g15_nor0 B ) ( spare_g15_nor1 A ) ( spare_g15_nor1 B ) ( spare_g15_aoi22 A1 ) ( spare_g15_aoi22 A2 ) ( spare_g15_aoi22 B1 ) ( spare_g15_aoi22 B2 ) ( spare_g15_oai22 A1 ) ( spare_g15_oai22 A2 ) ( spare_g15_oai22 B1 ) ( spare_g15_oai22 B2 ) ( spare_g15_xor2 A ) ( spare_g15_xor2 B ) ( spare_g15_buf A ) ( spare_g15_dff D ) + USE SIGNAL ;
    - spare_g16_low ( spare_g16_tielo L ) ( spare_g16_inv0 A ) ( spare_g16_inv1 A ) ( spare_g16_nand0 A ) ( spare_g16_nand0 B ) ( spare_g16_nand1 A ) ( spare_g16_nand1 B ) ( spare_g16_nor0 A ) ( spare_g16_nor0 B ) ( spare_g16_nor1 A ) ( spare_g16_nor1 B ) ( spare_g16_aoi22 A1 ) ( spare_g16_aoi22 A2 ) ( spare_g16_aoi22 B1 ) ( spare_g16_aoi22 B2 ) ( spare_g16_oai22 A1 ) ( spare_g16_oai22 A2 ) ( spare_g16_oai22 B1 ) ( spare_g16_oai22 B2 ) ( spare_g16_xor2 A ) ( spare_g16_xor2 B ) ( spare_g16_buf A ) ( spare_g16_dff D ) + USE SIGNAL ;
    - spare_g17_low ( spare_g17_tielo L ) ( spare_g17_inv0 A ) ( spare_g17_inv1 A ) ( spare_g17_nand0 A ) ( spare_g17_nand0 B ) ( spare_g17_nand1 A ) ( spare_g17_nand1 B ) ( spare_g17_nor0 A ) ( spare_g17_nor0 B ) ( spare_g17_nor1 A ) ( spare_g17_nor1 B ) ( spare_g17_aoi22 A1 ) ( spare_g17_aoi22 A2 ) ( spare_g17_aoi22 B1 ) ( spare_g17_aoi22 B2 ) ( spare_g17_oai22 A1 ) ( spare_g17_oai22 A2 ) ( spare_g17_oai22 B1 ) ( spare_g17_oai22 B2 ) ( spare_g17_xor2 A ) ( spare_g17_xor2 B ) ( spare_g17_buf A ) ( spare_g17_dff D ) + USE SIGNAL ;
    - spare_g18_low ( spare_g18_tielo L ) ( spare_g18_inv0 A ) ( spare_g18_inv1 A ) ( spare_g18_nand0 A ) ( spare_g18_nand0 B ) ( spare_g18_nand1 A ) ( spare_g18_nand1 B ) ( spare_g18_nor0 A ) ( spare_g18_nor0 B ) ( spare_g18_nor1 A ) ( spare_g18_nor1 B ) ( spare_g18_aoi22 A1 ) ( spare_g18_aoi22 A2 ) ( spare_g18_aoi22 B1 ) ( spare_g18_aoi22 B2 ) ( spare_g18_oai22 A1 ) ( spare_g18_oai22 A2 ) ( spare_g18_oai22 B1 ) ( spare_g18_oai22 B2 ) ( spare_g18_xor2 A ) ( spare_g18_xor2 B ) ( spare_g18_buf A ) ( spare_g18_dff D ) + USE SIGNAL ;
    - spare_g19_low ( spare_g19_tielo L ) ( spare_g19_inv0 A ) ( spare_g19_inv1 A ) ( spare_g19_nand0 A ) ( spare_g19_nand0 B ) ( spare_g19_nand1 A ) ( spare_g19_nand1 B ) ( spare_g19_nor0 A ) ( spare_g19_nor0 B ) ( spare_g19_nor1 A ) ( spare_g19_nor1 B ) ( spare_g19_aoi22 A1 ) ( spare_g19_aoi22 A2 ) ( spare_g19_aoi22 B1 ) ( spare_g19_aoi22 B2 ) ( spare_g19_oai22 A1 ) ( spare_g19_oai22 A2 ) ( spare_g19_oai22 B1 ) ( spare_g19_oai22 B2 ) ( spare_g19_xor2 A ) ( spare_g19_xor2 B ) ( spare_g19_buf A ) ( spare_g19_dff D ) + USE SIGNAL ;
    - spare_g20_low ( spare_g20_tielo L ) ( spare_g20_inv0 A ) ( spare_g20_inv1 A ) ( spare_g20_nand0 A ) ( spare_g20_nand0 B ) ( spare_g20_nand1 A ) ( spare_g20_nand1 B ) ( spare_g20_nor0 A ) ( spare_g20_nor0 B ) ( spare_g20_nor1 A ) ( spare_g20_nor1 B ) ( spare_g20_aoi22 A1 ) ( spare_g20_aoi22 A2 ) ( spare_g20_aoi22 B1 ) ( spare_g20_aoi22 B2 ) ( spare_g20_oai22 A1 ) ( spare_g20_oai22 A2 ) ( spare_g20_oai22 B1 ) ( spare_g20_oai22 B2 ) ( spare_g20_xor2 A ) ( spare_g20_xor2 B ) ( spare_g20_buf A ) ( spare_g20_dff D ) + USE SIGNAL ;
    - spare_g21_low ( spare_g21_tielo L ) ( spare_g21_inv0 A ) ( spare_g21_inv1 A ) ( spare_g21_nand0 A ) ( spare_g21_nand0 B ) ( spare_g21_nand1 A ) ( spare_g21_nand1 B ) ( spare_g21_nor0 A ) ( spare_g21_nor0 B ) ( spare_g21_nor1 A ) ( spare_g21_nor1 B ) ( spare_g21_aoi22 A1 ) ( spare_g21_aoi22 A2 ) ( spare_g21_aoi22 B1 ) ( spare_g21_aoi22 B2 ) ( spare_g21_oai22 A1 ) ( spare_g21_oai22 A2 ) ( spare_g21_oai22 B1 ) ( spare_g21_oai22 B2 ) ( spare_g21_xor2 A ) ( spare_g21_xor2 B ) ( spare_g21_buf A ) ( spare_g21_dff D ) + USE SIGNAL ;
    - spare_g22_low ( spare_g22_tielo L ) ( spare_g22_inv0 A ) ( spare_g22_inv1 A ) ( spare_g22_nand0 A ) ( spare_g22_nand0 B ) ( spare_g22_nand1 A ) ( spare_g22_nand1 B ) ( spare_g22_nor0 A ) ( spare_g22_nor0 B ) ( spare_g22_nor1 A ) ( spare_g22_nor1 B ) ( spare_g22_aoi22 A1 ) ( spare_g22_aoi22 A2 ) ( spare_g22_aoi22 B1 ) ( spare_g22_aoi22 B2 ) ( spare_g22_oai22 A1 ) ( spare_g22_oai22 A2 ) ( spare_g22_oai22 B1 ) ( spare_g22_oai22 B2 ) ( spare_g22_xor2 A ) ( spare_g22_xor2 B ) ( spare_g22_buf A ) ( spare_g22_dff D ) + USE SIGNAL ;
    - spare_g23_low ( spare_g23_tielo L ) ( spare_g23_inv0 A ) ( spare_g23_inv1 A ) ( spare_g23_nand0 A ) ( spare_g23_nand0 B ) ( spare_g23_nand1 A ) ( spare_g23_nand1 B ) ( spare_g23_nor0 A ) ( spare_g23_nor0 B ) ( spare_g23_nor1 A ) ( spare_g23_nor1 B ) ( spare_g23_aoi22 A1 ) ( spare_g23_aoi22 A2 ) ( spare_g23_aoi22 B1 ) ( spare_g23_aoi22 B2 ) ( spare_g23_oai22 A1 ) ( spare_g23_oai22 A2 ) ( spare_g23_oai22 B1 ) ( spare_g23_oai22 B2 ) ( spare_g23_xor2 A ) ( spare_g23_xor2 B ) ( spare_g23_buf A ) ( spare_g23_dff D ) + USE SIGNAL ;
    - spare_g24_low ( spare_g24_tielo L ) ( spare_g24_inv0 A ) ( spare_g24_inv1 A ) ( spare_g24_nand0 A ) ( spare_g24_nand0 B ) ( spare_g24_nand1 A ) ( spare_g24_nand1 B ) ( spare_g24_nor0 A ) ( spare_g24_nor0 B ) ( spare_g24_nor1 A ) ( spare_g24_nor1 B ) ( spare_g24_aoi22 A1 ) ( spare_g24_aoi22 A2 ) ( spare_g24_aoi22 B1 ) ( spare_g24_aoi22 B2 ) ( spare_g24_oai22 A1 ) ( spare_g24_oai22 A2 ) ( spare_g24_oai22 B1 ) ( spare_g24_oai22 B2 ) ( spare_g24_xor2 A ) ( spare_g24_xor2 B ) ( spare_g24_buf A ) ( spare_g24_dff D ) + USE SIGNAL ;
    - spare_g25_low ( spare_g25_tielo L ) ( spare_g25_inv0 A ) ( spare_g25_inv1 A ) ( spare_g25_nand0 A ) ( spare_g25_nand0 B ) ( spare_g25_nand1 A ) ( spare_g25_nand1 B ) ( spare_g25_nor0 A ) ( spare_g25_nor0 B ) ( spare_g25_nor1 A ) ( spare_g25_nor1 B ) ( spare_g25_aoi22 A1 ) ( spare_g25_aoi22 A2 ) ( spare_g25_aoi22 B1 ) ( spare_g25_aoi22 B2 ) ( spare_g25_oai22 A1 ) ( spare_g25_oai22 A2 ) ( spare_g25_oai22 B1 ) ( spare_g25_oai22 B2 ) ( spare_g25_xor2 A ) ( spare_g25_xor2 B ) ( spare_g25_buf A ) ( spare_g25_dff D ) + USE SIGNAL ;
    - spare_g26_low ( spare_g26_tielo L ) ( spare_g26_inv0 A ) ( spare_g26_inv1 A ) ( spare_g26_nand0 A ) ( spare_g26_nand0 B ) ( spare_g26_nand1 A ) ( spare_g26_nand1 B ) ( spare_g26_nor0 A ) ( spare_g26_nor0 B ) ( spare_g26_nor1 A ) ( spare_g26_nor1 B ) ( spare_g26_aoi22 A1 ) ( spare_g26_aoi22 A2 ) ( spare_g26_aoi22 B1 ) ( spare_g26_aoi22 B2 ) ( spare_g26_oai22 A1 ) ( spare_g26_oai22 A2 ) ( spare_g26_oai22 B1 ) ( spare_g26_oai22 B2 ) ( spare_g26_xor2 A ) ( spare_g26_xor2 B ) ( spare_g26_buf A ) ( spare_g26_dff D ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_reg CLK ) ( spare_g00_dff CLK ) ( spare_g01_dff CLK ) ( spare_g02_dff CLK ) ( spare_g03_dff CLK ) ( spare_g04_dff CLK ) ( spare_g05_dff CLK ) ( spare_g06_dff CLK ) ( spare_g07_dff CLK ) ( spare_g08_dff CLK ) ( spare_g09_dff CLK ) ( spare_g10_dff CLK ) ( spare_g11_dff CLK ) ( spare_g12_dff CLK ) ( spare_g13_dff CLK ) ( spare_g14_dff CLK ) ( spare_g15_dff CLK ) ( spare_g16_dff CLK ) ( spare_g17_dff CLK ) ( spare_g18_dff CLK ) ( spare_g19_dff CLK ) ( spare_g20_dff CLK ) ( spare_g21_dff CLK ) ( spare_g22_dff CLK ) ( spare_g23_dff CLK ) ( spare_g24_dff CLK ) ( spare_g25_dff CLK ) ( spare_g26_dff CLK ) + USE SIGNAL ;
    - u_logic_n1 ( u_reg QN ) ( spare_g08_aoi22 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
