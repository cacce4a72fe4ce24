VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN felis_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432000 100170 ) ;
COMPONENTS 416 ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 186000 8100 ) N ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 186162 8100 ) N ;
    - spare_g00_inv0 INVx2_ASAP7_75t_L + FIXED ( 186324 8100 ) N ;
    - spare_g00_inv1 INVx2_ASAP7_75t_L + FIXED ( 186540 8100 ) N ;
    - spare_g00_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 186756 8100 ) N ;
    - spare_g00_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 186972 8100 ) N ;
    - spare_g00_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 187188 8100 ) N ;
    - spare_g00_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 187404 8100 ) N ;
    - spare_g00_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 187620 8100 ) N ;
    - spare_g00_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 187944 8100 ) N ;
    - spare_g00_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 188268 8100 ) N ;
    - spare_g00_buf BUFx4f_ASAP7_75t_L + FIXED ( 188754 8100 ) N ;
    - spare_g00_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 189186 8100 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 186000 24300 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 186162 24300 ) N ;
    - spare_g01_inv0 INVx2_ASAP7_75t_L + FIXED ( 186324 24300 ) N ;
    - spare_g01_inv1 INVx2_ASAP7_75t_L + FIXED ( 186540 24300 ) N ;
    - spare_g01_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 186756 24300 ) N ;
    - spare_g01_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 186972 24300 ) N ;
    - spare_g01_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 187188 24300 ) N ;
    - spare_g01_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 187404 24300 ) N ;
    - spare_g01_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 187620 24300 ) N ;
    - spare_g01_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 187944 24300 ) N ;
    - spare_g01_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 188268 24300 ) N ;
    - spare_g01_buf BUFx4f_ASAP7_75t_L + FIXED ( 188754 24300 ) N ;
    - spare_g01_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 189186 24300 ) N ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 186000 40500 ) N ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 186162 40500 ) N ;
    - spare_g02_inv0 INVx2_ASAP7_75t_L + FIXED ( 186324 40500 ) N ;
    - spare_g02_inv1 INVx2_ASAP7_75t_L + FIXED ( 186540 40500 ) N ;
    - spare_g02_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 186756 40500 ) N ;
    - spare_g02_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 186972 40500 ) N ;
    - spare_g02_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 187188 40500 ) N ;
    - spare_g02_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 187404 40500 ) N ;
    - spare_g02_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 187620 40500 ) N ;
    - spare_g02_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 187944 40500 ) N ;
    - spare_g02_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 188268 40500 ) N ;
    - spare_g02_buf BUFx4f_ASAP7_75t_L + FIXED ( 188754 40500 ) N ;
    - spare_g02_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 189186 40500 ) N ;
    - spare_g03_tielo TIELOx1_ASAP7_75t_L + FIXED ( 186000 56700 ) N ;
    - spare_g03_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 186162 56700 ) N ;
    - spare_g03_inv0 INVx2_ASAP7_75t_L + FIXED ( 186324 56700 ) N ;
    - spare_g03_inv1 INVx2_ASAP7_75t_L + FIXED ( 186540 56700 ) N ;
    - spare_g03_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 186756 56700 ) N ;
    - spare_g03_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 186972 56700 ) N ;
    - spare_g03_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 187188 56700 ) N ;
    - spare_g03_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 187404 56700 ) N ;
    - spare_g03_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 187620 56700 ) N ;
    - spare_g03_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 187944 56700 ) N ;
    - spare_g03_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 188268 56700 ) N ;
    - spare_g03_buf BUFx4f_ASAP7_75t_L + FIXED ( 188754 56700 ) N ;
    - spare_g03_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 189186 56700 ) N ;
    - spare_g04_tielo TIELOx1_ASAP7_75t_L + FIXED ( 186000 72900 ) N ;
    - spare_g04_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 186162 72900 ) N ;
    - spare_g04_inv0 INVx2_ASAP7_75t_L + FIXED ( 186324 72900 ) N ;
    - spare_g04_inv1 INVx2_ASAP7_75t_L + FIXED ( 186540 72900 ) N ;
    - spare_g04_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 186756 72900 ) N ;
    - spare_g04_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 186972 72900 ) N ;
    - spare_g04_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 187188 72900 ) N ;
    - spare_g04_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 187404 72900 ) N ;
    - spare_g04_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 187620 72900 ) N ;
    - spare_g04_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 187944 72900 ) N ;
    - spare_g04_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 188268 72900 ) N ;
    - spare_g04_buf BUFx4f_ASAP7_75t_L + FIXED ( 188754 72900 ) N ;
    - spare_g04_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 189186 72900 ) N ;
    - spare_g05_tielo TIELOx1_ASAP7_75t_L + FIXED ( 186000 89100 ) N ;
    - spare_g05_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 186162 89100 ) N ;
    - spare_g05_inv0 INVx2_ASAP7_75t_L + FIXED ( 186324 89100 ) N ;
    - spare_g05_inv1 INVx2_ASAP7_75t_L + FIXED ( 186540 89100 ) N ;
    - spare_g05_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 186756 89100 ) N ;
    - spare_g05_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 186972 89100 ) N ;
    - spare_g05_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 187188 89100 ) N ;
    - spare_g05_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 187404 89100 ) N ;
    - spare_g05_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 187620 89100 ) N ;
    - spare_g05_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 187944 89100 ) N ;
    - spare_g05_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 188268 89100 ) N ;
    - spare_g05_buf BUFx4f_ASAP7_75t_L + FIXED ( 188754 89100 ) N ;
    - spare_g05_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 189186 89100 ) N ;
    - spare_g06_tielo TIELOx1_ASAP7_75t_L + FIXED ( 202000 8100 ) N ;
    - spare_g06_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 202162 8100 ) N ;
    - spare_g06_inv0 INVx2_ASAP7_75t_L + FIXED ( 202324 8100 ) N ;
    - spare_g06_inv1 INVx2_ASAP7_75t_L + FIXED ( 202540 8100 ) N ;
    - spare_g06_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 202756 8100 ) N ;
    - spare_g06_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 202972 8100 ) N ;
    - spare_g06_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 203188 8100 ) N ;
    - spare_g06_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 203404 8100 ) N ;
    - spare_g06_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 203620 8100 ) N ;
    - spare_g06_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 203944 8100 ) N ;
    - spare_g06_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 204268 8100 ) N ;
    - spare_g06_buf BUFx4f_ASAP7_75t_L + FIXED ( 204754 8100 ) N ;
    - spare_g06_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 205186 8100 ) N ;
    - spare_g07_tielo TIELOx1_ASAP7_75t_L + FIXED ( 202000 24300 ) N ;
    - spare_g07_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 202162 24300 ) N ;
    - spare_g07_inv0 INVx2_ASAP7_75t_L + FIXED ( 202324 24300 ) N ;
    - spare_g07_inv1 INVx2_ASAP7_75t_L + FIXED ( 202540 24300 ) N ;
    - spare_g07_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 202756 24300 ) N ;
    - spare_g07_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 202972 24300 ) N ;
    - spare_g07_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 203188 24300 ) N ;
    - spare_g07_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 203404 24300 ) N ;
    - spare_g07_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 203620 24300 ) N ;
    - spare_g07_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 203944 24300 ) N ;
    - spare_g07_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 204268 24300 ) N ;
    - spare_g07_buf BUFx4f_ASAP7_75t_L + FIXED ( 204754 24300 ) N ;
    - spare_g07_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 205186 24300 ) N ;
    - spare_g08_tielo TIELOx1_ASAP7_75t_L + FIXED ( 202000 40500 ) N ;
    - spare_g08_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 202162 40500 ) N ;
    - spare_g08_inv0 INVx2_ASAP7_75t_L + FIXED ( 202324 40500 ) N ;
    - spare_g08_inv1 INVx2_ASAP7_75t_L + FIXED ( 202540 40500 ) N ;
    - spare_g08_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 202756 40500 ) N ;
    - spare_g08_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 202972 40500 ) N ;
    - spare_g08_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 203188 40500 ) N ;
    - spare_g08_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 203404 40500 ) N ;
    - spare_g08_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 203620 40500 ) N ;
    - spare_g08_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 203944 40500 ) N ;
    - spare_g08_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 204268 40500 ) N ;
    - spare_g08_buf BUFx4f_ASAP7_75t_L + FIXED ( 204754 40500 ) N ;
    - spare_g08_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 205186 40500 ) N ;
    - spare_g09_tielo TIELOx1_ASAP7_75t_L + FIXED ( 202000 56700 ) N ;
    - spare_g09_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 202162 56700 ) N ;
    - spare_g09_inv0 INVx2_ASAP7_75t_L + FIXED ( 202324 56700 ) N ;
    - spare_g09_inv1 INVx2_ASAP7_75t_L + FIXED ( 202540 56700 ) N ;
    - spare_g09_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 202756 56700 ) N ;
    - spare_g09_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 202972 56700 ) N ;
    - spare_g09_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 203188 56700 ) N ;
    - spare_g09_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 203404 56700 ) N ;
    - spare_g09_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 203620 56700 ) N ;
    - spare_g09_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 203944 56700 ) N ;
    - spare_g09_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 204268 56700 ) N ;
    - spare_g09_buf BUFx4f_ASAP7_75t_L + FIXED ( 204754 56700 ) N ;
    - spare_g09_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 205186 56700 ) N ;
    - spare_g10_tielo TIELOx1_ASAP7_75t_L + FIXED ( 202000 72900 ) N ;
    - spare_g10_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 202162 72900 ) N ;
    - spare_g10_inv0 INVx2_ASAP7_75t_L + FIXED ( 202324 72900 ) N ;
    - spare_g10_inv1 INVx2_ASAP7_75t_L + FIXED ( 202540 72900 ) N ;
    - spare_g10_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 202756 72900 ) N ;
    - spare_g10_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 202972 72900 ) N ;
    - spare_g10_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 203188 72900 ) N ;
    - spare_g10_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 203404 72900 ) N ;
    - spare_g10_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 203620 72900 ) N ;
    - spare_g10_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 203944 72900 ) N ;
    - spare_g10_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 204268 72900 ) N ;
    - spare_g10_buf BUFx4f_ASAP7_75t_L + FIXED ( 204754 72900 ) N ;
    - spare_g10_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 205186 72900 ) N ;
    - spare_g11_tielo TIELOx1_ASAP7_75t_L + FIXED ( 202000 89100 ) N ;
    - spare_g11_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 202162 89100 ) N ;
    - spare_g11_inv0 INVx2_ASAP7_75t_L + FIXED ( 202324 89100 ) N ;
    - spare_g11_inv1 INVx2_ASAP7_75t_L + FIXED ( 202540 89100 ) N ;
    - spare_g11_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 202756 89100 ) N ;
    - spare_g11_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 202972 89100 ) N ;
    - spare_g11_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 203188 89100 ) N ;
    - spare_g11_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 203404 89100 ) N ;
    - spare_g11_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 203620 89100 ) N ;
    - spare_g11_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 203944 89100 ) N ;
    - spare_g11_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 204268 89100 ) N ;
    - spare_g11_buf BUFx4f_ASAP7_75t_L + FIXED ( 204754 89100 ) N ;
    - spare_g11_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 205186 89100 ) N ;
    - spare_g12_tielo TIELOx1_ASAP7_75t_L + FIXED ( 218000 8100 ) N ;
    - spare_g12_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 218162 8100 ) N ;
    - spare_g12_inv0 INVx2_ASAP7_75t_L + FIXED ( 218324 8100 ) N ;
    - spare_g12_inv1 INVx2_ASAP7_75t_L + FIXED ( 218540 8100 ) N ;
    - spare_g12_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 218756 8100 ) N ;
    - spare_g12_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 218972 8100 ) N ;
    - spare_g12_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 219188 8100 ) N ;
    - spare_g12_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 219404 8100 ) N ;
    - spare_g12_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 219620 8100 ) N ;
    - spare_g12_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 219944 8100 ) N ;
    - spare_g12_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 220268 8100 ) N ;
    - spare_g12_buf BUFx4f_ASAP7_75t_L + FIXED ( 220754 8100 ) N ;
    - spare_g12_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 221186 8100 ) N ;
    - spare_g13_tielo TIELOx1_ASAP7_75t_L + FIXED ( 218000 24300 ) N ;
    - spare_g13_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 218162 24300 ) N ;
    - spare_g13_inv0 INVx2_ASAP7_75t_L + FIXED ( 218324 24300 ) N ;
    - spare_g13_inv1 INVx2_ASAP7_75t_L + FIXED ( 218540 24300 ) N ;
    - spare_g13_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 218756 24300 ) N ;
    - spare_g13_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 218972 24300 ) N ;
    - spare_g13_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 219188 24300 ) N ;
    - spare_g13_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 219404 24300 ) N ;
    - spare_g13_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 219620 24300 ) N ;
    - spare_g13_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 219944 24300 ) N ;
    - spare_g13_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 220268 24300 ) N ;
    - spare_g13_buf BUFx4f_ASAP7_75t_L + FIXED ( 220754 24300 ) N ;
    - spare_g13_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 221186 24300 ) N ;
    - spare_g14_tielo TIELOx1_ASAP7_75t_L + FIXED ( 218000 40500 ) N ;
    - spare_g14_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 218162 40500 ) N ;
    - spare_g14_inv0 INVx2_ASAP7_75t_L + FIXED ( 218324 40500 ) N ;
    - spare_g14_inv1 INVx2_ASAP7_75t_L + FIXED ( 218540 40500 ) N ;
    - spare_g14_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 218756 40500 ) N ;
    - spare_g14_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 218972 40500 ) N ;
    - spare_g14_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 219188 40500 ) N ;
    - spare_g14_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 219404 40500 ) N ;
    - spare_g14_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 219620 40500 ) N ;
    - spare_g14_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 219944 40500 ) N ;
    - spare_g14_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 220268 40500 ) N ;
    - spare_g14_buf BUFx4f_ASAP7_75t_L + FIXED ( 220754 40500 ) N ;
    - spare_g14_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 221186 40500 ) N ;
    - spare_g15_tielo TIELOx1_ASAP7_75t_L + FIXED ( 218000 56700 ) N ;
    - spare_g15_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 218162 56700 ) N ;
    - spare_g15_inv0 INVx2_ASAP7_75t_L + FIXED ( 218324 56700 ) N ;
    - spare_g15_inv1 INVx2_ASAP7_75t_L + FIXED ( 218540 56700 ) N ;
    - spare_g15_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 218756 56700 ) N ;
    - spare_g15_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 218972 56700 ) N ;
    - spare_g15_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 219188 56700 ) N ;
    - spare_g15_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 219404 56700 ) N ;
    - spare_g15_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 219620 56700 ) N ;
    - spare_g15_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 219944 56700 ) N ;
    - spare_g15_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 220268 56700 ) N ;
    - spare_g15_buf BUFx4f_ASAP7_75t_L + FIXED ( 220754 56700 ) N ;
    - spare_g15_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 221186 56700 ) N ;
    - spare_g16_tielo TIELOx1_ASAP7_75t_L + FIXED ( 218000 72900 ) N ;
    - spare_g16_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 218162 72900 ) N ;
    - spare_g16_inv0 INVx2_ASAP7_75t_L + FIXED ( 218324 72900 ) N ;
    - spare_g16_inv1 INVx2_ASAP7_75t_L + FIXED ( 218540 72900 ) N ;
    - spare_g16_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 218756 72900 ) N ;
    - spare_g16_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 218972 72900 ) N ;
    - spare_g16_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 219188 72900 ) N ;
    - spare_g16_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 219404 72900 ) N ;
    - spare_g16_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 219620 72900 ) N ;
    - spare_g16_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 219944 72900 ) N ;
    - spare_g16_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 220268 72900 ) N ;
    - spare_g16_buf BUFx4f_ASAP7_75t_L + FIXED ( 220754 72900 ) N ;
    - spare_g16_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 221186 72900 ) N ;
    - spare_g17_tielo TIELOx1_ASAP7_75t_L + FIXED ( 218000 89100 ) N ;
    - spare_g17_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 218162 89100 ) N ;
    - spare_g17_inv0 INVx2_ASAP7_75t_L + FIXED ( 218324 89100 ) N ;
    - spare_g17_inv1 INVx2_ASAP7_75t_L + FIXED ( 218540 89100 ) N ;
    - spare_g17_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 218756 89100 ) N ;
    - spare_g17_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 218972 89100 ) N ;
    - spare_g17_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 219188 89100 ) N ;
    - spare_g17_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 219404 89100 ) N ;
    - spare_g17_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 219620 89100 ) N ;
    - spare_g17_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 219944 89100 ) N ;
    - spare_g17_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 220268 89100 ) N ;
    - spare_g17_buf BUFx4f_ASAP7_75t_L + FIXED ( 220754 89100 ) N ;
    - spare_g17_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 221186 89100 ) N ;
    - spare_g18_tielo TIELOx1_ASAP7_75t_L + FIXED ( 234000 8100 ) N ;
    - spare_g18_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 234162 8100 ) N ;
    - spare_g18_inv0 INVx2_ASAP7_75t_L + FIXED ( 234324 8100 ) N ;
    - spare_g18_inv1 INVx2_ASAP7_75t_L + FIXED ( 234540 8100 ) N ;
    - spare_g18_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 234756 8100 ) N ;
    - spare_g18_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 234972 8100 ) N ;
    - spare_g18_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 235188 8100 ) N ;
    - spare_g18_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 235404 8100 ) N ;
    - spare_g18_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 235620 8100 ) N ;
    - spare_g18_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 235944 8100 ) N ;
    - spare_g18_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 236268 8100 ) N ;
    - spare_g18_buf BUFx4f_ASAP7_75t_L + FIXED ( 236754 8100 ) N ;
    - spare_g18_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 237186 8100 ) N ;
    - spare_g19_tielo TIELOx1_ASAP7_75t_L + FIXED ( 234000 24300 ) N ;
    - spare_g19_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 234162 24300 ) N ;
    - spare_g19_inv0 INVx2_ASAP7_75t_L + FIXED ( 234324 24300 ) N ;
    - spare_g19_inv1 INVx2_ASAP7_75t_L + FIXED ( 234540 24300 ) N ;
    - spare_g19_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 234756 24300 ) N ;
    - spare_g19_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 234972 24300 ) N ;
    - spare_g19_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 235188 24300 ) N ;
    - spare_g19_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 235404 24300 ) N ;
    - spare_g19_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 235620 24300 ) N ;
    - spare_g19_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 235944 24300 ) N ;
    - spare_g19_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 236268 24300 ) N ;
    - spare_g19_buf BUFx4f_ASAP7_75t_L + FIXED ( 236754 24300 ) N ;
    - spare_g19_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 237186 24300 ) N ;
    - spare_g20_tielo TIELOx1_ASAP7_75t_L + FIXED ( 234000 40500 ) N ;
    - spare_g20_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 234162 40500 ) N ;
    - spare_g20_inv0 INVx2_ASAP7_75t_L + FIXED ( 234324 40500 ) N ;
    - spare_g20_inv1 INVx2_ASAP7_75t_L + FIXED ( 234540 40500 ) N ;
    - spare_g20_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 234756 40500 ) N ;
    - spare_g20_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 234972 40500 ) N ;
    - spare_g20_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 235188 40500 ) N ;
    - spare_g20_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 235404 40500 ) N ;
    - spare_g20_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 235620 40500 ) N ;
    - spare_g20_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 235944 40500 ) N ;
    - spare_g20_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 236268 40500 ) N ;
    - spare_g20_buf BUFx4f_ASAP7_75t_L + FIXED ( 236754 40500 ) N ;
    - spare_g20_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 237186 40500 ) N ;
    - spare_g21_tielo TIELOx1_ASAP7_75t_L + FIXED ( 234000 56700 ) N ;
    - spare_g21_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 234162 56700 ) N ;
    - spare_g21_inv0 INVx2_ASAP7_75t_L + FIXED ( 234324 56700 ) N ;
    - spare_g21_inv1 INVx2_ASAP7_75t_L + FIXED ( 234540 56700 ) N ;
    - spare_g21_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 234756 56700 ) N ;
    - spare_g21_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 234972 56700 ) N ;
    - spare_g21_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 235188 56700 ) N ;
    - spare_g21_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 235404 56700 ) N ;
    - spare_g21_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 235620 56700 ) N ;
    - spare_g21_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 235944 56700 ) N ;
    - spare_g21_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 236268 56700 ) N ;
    - spare_g21_buf BUFx4f_ASAP7_75t_L + FIXED ( 236754 56700 ) N ;
    - spare_g21_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 237186 56700 ) N ;
    - spare_g22_tielo TIELOx1_ASAP7_75t_L + FIXED ( 234000 72900 ) N ;
    - spare_g22_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 234162 72900 ) N ;
    - spare_g22_inv0 INVx2_ASAP7_75t_L + FIXED ( 234324 72900 ) N ;
    - spare_g22_inv1 INVx2_ASAP7_75t_L + FIXED ( 234540 72900 ) N ;
    - spare_g22_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 234756 72900 ) N ;
    - spare_g22_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 234972 72900 ) N ;
    - spare_g22_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 235188 72900 ) N ;
    - spare_g22_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 235404 72900 ) N ;
    - spare_g22_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 235620 72900 ) N ;
    - spare_g22_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 235944 72900 ) N ;
    - spare_g22_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 236268 72900 ) N ;
    - spare_g22_buf BUFx4f_ASAP7_75t_L + FIXED ( 236754 72900 ) N ;
    - spare_g22_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 237186 72900 ) N ;
    - spare_g23_tielo TIELOx1_ASAP7_75t_L + FIXED ( 234000 89100 ) N ;
    - spare_g23_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 234162 89100 ) N ;
    - spare_g23_inv0 INVx2_ASAP7_75t_L + FIXED ( 234324 89100 ) N ;
    - spare_g23_inv1 INVx2_ASAP7_75t_L + FIXED ( 234540 89100 ) N ;
    - spare_g23_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 234756 89100 ) N ;
    - spare_g23_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 234972 89100 ) N ;
    - spare_g23_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 235188 89100 ) N ;
    - spare_g23_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 235404 89100 ) N ;
    - spare_g23_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 235620 89100 ) N ;
    - spare_g23_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 235944 89100 ) N ;
    - spare_g23_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 236268 89100 ) N ;
    - spare_g23_buf BUFx4f_ASAP7_75t_L + FIXED ( 236754 89100 ) N ;
    - spare_g23_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 237186 89100 ) N ;
    - spare_g24_tielo TIELOx1_ASAP7_75t_L + FIXED ( 1080 12150 ) N ;
    - spare_g24_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 1242 12150 ) N ;
    - spare_g24_inv0 INVx2_ASAP7_75t_L + FIXED ( 1404 12150 ) N ;
    - spare_g24_inv1 INVx2_ASAP7_75t_L + FIXED ( 1620 12150 ) N ;
    - spare_g24_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 1836 12150 ) N ;
    - spare_g24_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 2052 12150 ) N ;
    - spare_g24_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 2268 12150 ) N ;
    - spare_g24_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 2484 12150 ) N ;
    - spare_g24_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 2700 12150 ) N ;
    - spare_g24_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 3024 12150 ) N ;
    - spare_g24_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 3348 12150 ) N ;
    - spare_g24_buf BUFx4f_ASAP7_75t_L + FIXED ( 3834 12150 ) N ;
    - spare_g25_tielo TIELOx1_ASAP7_75t_L + FIXED ( 1080 36180 ) N ;
    - spare_g25_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 1242 36180 ) N ;
    - spare_g25_inv0 INVx2_ASAP7_75t_L + FIXED ( 1404 36180 ) N ;
    - spare_g25_inv1 INVx2_ASAP7_75t_L + FIXED ( 1620 36180 ) N ;
    - spare_g25_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 1836 36180 ) N ;
    - spare_g25_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 2052 36180 ) N ;
    - spare_g25_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 2268 36180 ) N ;
    - spare_g25_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 2484 36180 ) N ;
    - spare_g25_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 2700 36180 ) N ;
    - spare_g25_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 3024 36180 ) N ;
    - spare_g25_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 3348 36180 ) N ;
    - spare_g25_buf BUFx4f_ASAP7_75t_L + FIXED ( 3834 36180 ) N ;
    - spare_g26_tielo TIELOx1_ASAP7_75t_L + FIXED ( 1080 88020 ) N ;
    - spare_g26_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 1242 88020 ) N ;
    - spare_g26_inv0 INVx2_ASAP7_75t_L + FIXED ( 1404 88020 ) N ;
    - spare_g26_inv1 INVx2_ASAP7_75t_L + FIXED ( 1620 88020 ) N ;
    - spare_g26_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 1836 88020 ) N ;
    - spare_g26_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 2052 88020 ) N ;
    - spare_g26_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 2268 88020 ) N ;
    - spare_g26_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 2484 88020 ) N ;
    - spare_g26_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 2700 88020 ) N ;
    - spare_g26_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 3024 88020 ) N ;
    - spare_g26_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 3348 88020 ) N ;
    - spare_g26_buf BUFx4f_ASAP7_75t_L + FIXED ( 3834 88020 ) N ;
    - spare_g27_tielo TIELOx1_ASAP7_75t_L + FIXED ( 1080 63990 ) N ;
    - spare_g27_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 1242 63990 ) N ;
    - spare_g27_inv0 INVx2_ASAP7_75t_L + FIXED ( 1404 63990 ) N ;
    - spare_g27_inv1 INVx2_ASAP7_75t_L + FIXED ( 1620 63990 ) N ;
    - spare_g27_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 1836 63990 ) N ;
    - spare_g27_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 2052 63990 ) N ;
    - spare_g27_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 2268 63990 ) N ;
    - spare_g27_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 2484 63990 ) N ;
    - spare_g27_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 2700 63990 ) N ;
    - spare_g27_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 3024 63990 ) N ;
    - spare_g27_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 3348 63990 ) N ;
    - spare_g27_buf BUFx4f_ASAP7_75t_L + FIXED ( 3834 63990 ) N ;
    - spare_g28_tielo TIELOx1_ASAP7_75t_L + FIXED ( 426168 12150 ) N ;
    - spare_g28_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 426330 12150 ) N ;
    - spare_g28_inv0 INVx2_ASAP7_75t_L + FIXED ( 426492 12150 ) N ;
    - spare_g28_inv1 INVx2_ASAP7_75t_L + FIXED ( 426708 12150 ) N ;
    - spare_g28_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 426924 12150 ) N ;
    - spare_g28_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 427140 12150 ) N ;
    - spare_g28_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 427356 12150 ) N ;
    - spare_g28_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 427572 12150 ) N ;
    - spare_g28_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 427788 12150 ) N ;
    - spare_g28_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 428112 12150 ) N ;
    - spare_g28_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 428436 12150 ) N ;
    - spare_g28_buf BUFx4f_ASAP7_75t_L + FIXED ( 428922 12150 ) N ;
    - spare_g29_tielo TIELOx1_ASAP7_75t_L + FIXED ( 426168 36180 ) N ;
    - spare_g29_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 426330 36180 ) N ;
    - spare_g29_inv0 INVx2_ASAP7_75t_L + FIXED ( 426492 36180 ) N ;
    - spare_g29_inv1 INVx2_ASAP7_75t_L + FIXED ( 426708 36180 ) N ;
    - spare_g29_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 426924 36180 ) N ;
    - spare_g29_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 427140 36180 ) N ;
    - spare_g29_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 427356 36180 ) N ;
    - spare_g29_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 427572 36180 ) N ;
    - spare_g29_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 427788 36180 ) N ;
    - spare_g29_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 428112 36180 ) N ;
    - spare_g29_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 428436 36180 ) N ;
    - spare_g29_buf BUFx4f_ASAP7_75t_L + FIXED ( 428922 36180 ) N ;
    - spare_g30_tielo TIELOx1_ASAP7_75t_L + FIXED ( 426168 88020 ) N ;
    - spare_g30_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 426330 88020 ) N ;
    - spare_g30_inv0 INVx2_ASAP7_75t_L + FIXED ( 426492 88020 ) N ;
    - spare_g30_inv1 INVx2_ASAP7_75t_L + FIXED ( 426708 88020 ) N ;
    - spare_g30_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 426924 88020 ) N ;
    - spare_g30_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 427140 88020 ) N ;
    - spare_g30_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 427356 88020 ) N ;
    - spare_g30_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 427572 88020 ) N ;
    - spare_g30_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 427788 88020 ) N ;
    - spare_g30_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 428112 88020 ) N ;
    - spare_g30_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 428436 88020 ) N ;
    - spare_g30_buf BUFx4f_ASAP7_75t_L + FIXED ( 428922 88020 ) N ;
    - spare_g31_tielo TIELOx1_ASAP7_75t_L + FIXED ( 426168 63990 ) N ;
    - spare_g31_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 426330 63990 ) N ;
    - spare_g31_inv0 INVx2_ASAP7_75t_L + FIXED ( 426492 63990 ) N ;
    - spare_g31_inv1 INVx2_ASAP7_75t_L + FIXED ( 426708 63990 ) N ;
    - spare_g31_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 426924 63990 ) N ;
    - spare_g31_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 427140 63990 ) N ;
    - spare_g31_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 427356 63990 ) N ;
    - spare_g31_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 427572 63990 ) N ;
    - spare_g31_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 427788 63990 ) N ;
    - spare_g31_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 428112 63990 ) N ;
    - spare_g31_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 428436 63990 ) N ;
    - spare_g31_buf BUFx4f_ASAP7_75t_L + FIXED ( 428922 63990 ) N ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
    - u_port_xm rtr_port + FIXED ( 6912 52032 ) N ;
    - u_port_ym rtr_port + FIXED ( 6912 0 ) N ;
    - u_port_xp rtr_port + FIXED ( 254016 52032 ) FN ;
    - u_port_yp rtr_port + FIXED ( 254016 0 ) FN ;
    - u_logic NAND2xp5_ASAP7_75t_L + PLACED ( 200000 20250 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 215000 270 ) N ;
    - clkgate_0 ICGx1_ASAP7_75t_L + PLACED ( 188000 8370 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 41 ;
    - spare_g00_low ( spare_g00_tielo L ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_nand1 A ) ( spare_g00_nand1 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_aoi22 A1 ) ( spare_g00_aoi22 A2 ) ( spare_g00_aoi22 B1 ) ( spare_g00_aoi22 B2 ) ( spare_g00_oai22 A1 ) ( spare_g00_oai22 A2 ) ( spare_g00_oai22 B1 ) ( spare_g00_oai22 B2 ) ( spare_g00_xor2 A ) ( spare_g00_xor2 B ) ( spare_g00_buf A ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tielo L ) ( spare_g01_inv1 A ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) ( spare_g01_nor1 A ) ( spare_g01_nor1 B ) ( spare_g01_aoi22 A1 ) ( spare_g01_aoi22 A2 ) ( spare_g01_aoi22 B1 ) ( spare_g01_aoi22 B2 ) ( spare_g01_oai22 A1 ) ( spare_g01_oai22 A2 ) ( spare_g01_oai22 B1 ) ( spare_g01_oai22 B2 ) ( spare_g01_buf A ) ( spare_g01_dff D ) + USE SIGNAL ;
    - spare_g02_low ( spare_g02_tielo L ) ( spare_g02_inv0 A ) ( spare_g02_inv1 A ) ( spare_g02_nand0 A ) ( spare_g02_nand0 B ) ( spare_g02_nand1 A ) ( spare_g02_nand1 B ) ( spare_g02_nor0 A ) ( spare_g02_nor0 B ) ( spare_g02_nor1 A ) ( spare_g02_nor1 B ) ( spare_g02_aoi22 A1 ) ( spare_g02_aoi22 A2 ) ( spare_g02_aoi22 B1 ) ( spare_g02_aoi22 B2 ) ( spare_g02_oai22 A1 ) ( spare_g02_oai22 A2 ) ( spare_g02_oai22 B1 ) ( spare_g02_oai22 B2 ) ( spare_g02_xor2 A ) ( spare_g02_xor2 B ) ( spare_g02_buf A ) ( spare_g02_dff D ) + USE SIGNAL ;
    - spare_g03_low ( spare_g03_tielo L ) ( spare_g03_inv0 A ) ( spare_g03_inv1 A ) ( spare_g03_nand0 A ) ( spare_g03_nand0 B ) ( spare_g03_nand1 A ) ( spare_g03_nand1 B ) ( spare_g03_nor0 A ) ( spare_g03_nor0 B ) ( spare_g03_nor1 A ) ( spare_g03_nor1 B ) ( spare_g03_aoi22 A1 ) ( spare_g03_aoi22 A2 ) ( spare_g03_aoi22 B1 ) ( spare_g03_aoi22 B2 ) ( spare_g03_oai22 A1 ) ( spare_g03_oai22 A2 ) ( spare_g03_oai22 B1 ) ( spare_g03_oai22 B2 ) ( spare_g03_xor2 A ) ( spare_g03_xor2 B ) ( spare_g03_buf A ) ( spare_g03_dff D ) + USE SIGNAL ;
    - spare_g04_low ( spare_g04_tielo L ) ( spare_g04_inv0 A ) ( spare_g04_inv1 A ) ( spare_g04_nand0 A ) ( spare_g04_nand0 B ) ( spare_g04_nand1 A ) ( spare_g04_nand1 B ) ( spare_g04_nor0 A ) ( spare_g04_nor0 B ) ( spare_g04_nor1 A ) ( spare_g04_nor1 B ) ( spare_g04_aoi22 A1 ) ( spare_g04_aoi22 A2 ) ( spare_g04_aoi22 B1 ) ( spare_g04_aoi22 B2 ) ( spare_g04_oai22 A1 ) ( spare_g04_oai22 A2 ) ( spare_g04_oai22 B1 ) ( spare_g04_oai22 B2 ) ( spare_g04_xor2 A ) ( spare_g04_xor2 B ) ( spare_g04_buf A ) ( spare_g04_dff D ) + USE SIGNAL ;
    - spare_g05_low ( spare_g05_tielo L ) ( spare_g05_inv0 A ) ( spare_g05_inv1 A ) ( spare_g05_nand0 A ) ( spare_g05_nand0 B ) ( spare_g05_nand1 A ) ( spare_g05_nand1 B ) ( spare_g05_nor0 A ) ( spare_g05_nor0 B ) ( spare_g05_nor1 A ) ( spare_g05_nor1 B ) ( spare_g05_aoi22 A1 ) ( spare_g05_aoi22 A2 ) ( spare_g05_aoi22 B1 ) ( spare_g05_aoi22 B2 ) ( spare_g05_oai22 A1 ) ( spare_g05_oai22 A2 ) ( spare_g05_oai22 B1 ) ( spare_g05_oai22 B2 ) ( spare_g05_xor2 A ) ( spare_g05_xor2 B ) ( spare_g05_buf A ) ( spare_g05_dff D ) + USE SIGNAL ;
    - spare_g06_low ( spare_g06_tielo L ) ( spare_g06_inv0 A ) ( spare_g06_inv1 A ) ( spare_g06_nand0 A ) ( spare_g06_nand0 B ) ( spare_g06_nand1 A ) ( spare_g06_nand1 B ) ( spare_g06_nor0 A ) ( spare_g06_nor0 B ) ( spare_g06_nor1 A ) ( spare_g06_nor1 B ) ( spare_g06_aoi22 A1 ) ( spare_g06_aoi22 A2 ) ( spare_g06_aoi22 B1 ) ( spare_g06_aoi22 B2 ) ( spare_g06_oai22 A1 ) ( spare_g06_oai22 A2 ) ( spare_g06_oai22 B1 ) ( spare_g06_oai22 B2 ) ( spare_g06_xor2 A ) ( spare_g06_xor2 B ) ( spare_g06_buf A ) ( spare_g06_dff D ) + USE SIGNAL ;
    - spare_g07_low ( spare_g07_tielo L ) ( spare_g07_inv0 A ) ( spare_g07_inv1 A ) ( spare_g07_nand0 A ) ( spare_g07_nand0 B ) ( spare_g07_nand1 A ) ( spare_g07_nand1 B ) ( spare_g07_nor0 A ) ( spare_g07_nor0 B ) ( spare_g07_nor1 A ) ( spare_g07_nor1 B ) ( spare_g07_aoi22 A1 ) ( spare_g07_aoi22 A2 ) ( spare_g07_aoi22 B1 ) ( spare_g07_aoi22 B2 ) ( spare_g07_oai22 A1 ) ( spare_g07_oai22 A2 ) ( spare_g07_oai22 B1 ) ( spare_g07_oai22 B2 ) ( spare_g07_xor2 A ) ( spare_g07_xor2 B ) ( spare_g07_buf A ) ( spare_g07_dff D ) + USE SIGNAL ;
    - spare_g08_low ( spare_g08_tielo L ) ( spare_g08_inv0 A ) ( spare_g08_inv1 A ) ( spare_g08_nand0 A ) ( spare_g08_nand0 B ) ( spare_g08_nand1 A ) ( spare_g08_nand1 B ) ( spare_g08_nor0 A ) ( spare_g08_nor0 B ) ( spare_g08_nor1 A ) ( spare_g08_nor1 B ) ( spare_g08_aoi22 A1 ) ( spare_g08_aoi22 A2 ) ( spare_g08_aoi22 B1 ) ( spare_g08_aoi22 B2 ) ( spare_g08_oai22 A1 ) ( spare_g08_oai22 A2 ) ( spare_g08_oai22 B1 ) ( spare_g08_oai22 B2 ) ( spare_g08_xor2 A ) ( spare_g08_xor2 B ) ( spare_g08_buf A ) ( spare_g08_dff D ) + USE SIGNAL ;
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
    - spare_g24_low ( spare_g24_tielo L ) ( spare_g24_inv0 A ) ( spare_g24_inv1 A ) ( spare_g24_nand0 A ) ( spare_g24_nand0 B ) ( spare_g24_nand1 A ) ( spare_g24_nand1 B ) ( spare_g24_nor0 A ) ( spare_g24_nor0 B ) ( spare_g24_nor1 A ) ( spare_g24_nor1 B ) ( spare_g24_aoi22 A1 ) ( spare_g24_aoi22 A2 ) ( spare_g24_aoi22 B1 ) ( spare_g24_aoi22 B2 ) ( spare_g24_oai22 A1 ) ( spare_g24_oai22 A2 ) ( spare_g24_oai22 B1 ) ( spare_g24_oai22 B2 ) ( spare_g24_xor2 A ) ( spare_g24_xor2 B ) ( spare_g24_buf A ) + USE SIGNAL ;
    - spare_g25_low ( spare_g25_tielo L ) ( spare_g25_inv0 A ) ( spare_g25_inv1 A ) ( spare_g25_nand0 A ) ( spare_g25_nand0 B ) ( spare_g25_nand1 A ) ( spare_g25_nand1 B ) ( spare_g25_nor0 A ) ( spare_g25_nor0 B ) ( spare_g25_nor1 A ) ( spare_g25_nor1 B ) ( spare_g25_aoi22 A1 ) ( spare_g25_aoi22 A2 ) ( spare_g25_aoi22 B1 ) ( spare_g25_aoi22 B2 ) ( spare_g25_oai22 A1 ) ( spare_g25_oai22 A2 ) ( spare_g25_oai22 B1 ) ( spare_g25_oai22 B2 ) ( spare_g25_xor2 A ) ( spare_g25_xor2 B ) ( spare_g25_buf A ) + USE SIGNAL ;
    - spare_g26_low ( spare_g26_tielo L ) ( spare_g26_inv0 A ) ( spare_g26_inv1 A ) ( spare_g26_nand0 A ) ( spare_g26_nand0 B ) ( spare_g26_nand1 A ) ( spare_g26_nand1 B ) ( spare_g26_nor0 A ) ( spare_g26_nor0 B ) ( spare_g26_nor1 A ) ( spare_g26_nor1 B ) ( spare_g26_aoi22 A1 ) ( spare_g26_aoi22 A2 ) ( spare_g26_aoi22 B1 ) ( spare_g26_aoi22 B2 ) ( spare_g26_oai22 A1 ) ( spare_g26_oai22 A2 ) ( spare_g26_oai22 B1 ) ( spare_g26_oai22 B2 ) ( spare_g26_xor2 A ) ( spare_g26_xor2 B ) ( spare_g26_buf A ) + USE SIGNAL ;
    - spare_g27_low ( spare_g27_tielo L ) ( spare_g27_inv0 A ) ( spare_g27_inv1 A ) ( spare_g27_nand0 A ) ( spare_g27_nand0 B ) ( spare_g27_nand1 A ) ( spare_g27_nand1 B ) ( spare_g27_nor0 A ) ( spare_g27_nor0 B ) ( spare_g27_nor1 A ) ( spare_g27_nor1 B ) ( spare_g27_aoi22 A1 ) ( spare_g27_aoi22 A2 ) ( spare_g27_aoi22 B1 ) ( spare_g27_aoi22 B2 ) ( spare_g27_oai22 A1 ) ( spare_g27_oai22 A2 ) ( spare_g27_oai22 B1 ) ( spare_g27_oai22 B2 ) ( spare_g27_xor2 A ) ( spare_g27_xor2 B ) ( spare_g27_buf A ) + USE SIGNAL ;
    - spare_g28_low ( spare_g28_tielo L ) ( spare_g28_inv0 A ) ( spare_g28_inv1 A ) ( spare_g28_nand0 A ) ( spare_g28_nand0 B ) ( spare_g28_nand1 A ) ( spare_g28_nand1 B ) ( spare_g28_nor0 A ) ( spare_g28_nor0 B ) ( spare_g28_nor1 A ) ( spare_g28_nor1 B ) ( spare_g28_aoi22 A1 ) ( spare_g28_aoi22 A2 ) ( spare_g28_aoi22 B1 ) ( spare_g28_aoi22 B2 ) ( spare_g28_oai22 A1 ) ( spare_g28_oai22 A2 ) ( spare_g28_oai22 B1 ) ( spare_g28_oai22 B2 ) ( spare_g28_xor2 A ) ( spare_g28_xor2 B ) ( spare_g28_buf A ) + USE SIGNAL ;
    - spare_g29_low ( spare_g29_tielo L ) ( spare_g29_inv0 A ) ( spare_g29_inv1 A ) ( spare_g29_nand0 A ) ( spare_g29_nand0 B ) ( spare_g29_nand1 A ) ( spare_g29_nand1 B ) ( spare_g29_nor0 A ) ( spare_g29_nor0 B ) ( spare_g29_nor1 A ) ( spare_g29_nor1 B ) ( spare_g29_aoi22 A1 ) ( spare_g29_aoi22 A2 ) ( spare_g29_aoi22 B1 ) ( spare_g29_aoi22 B2 ) ( spare_g29_oai22 A1 ) ( spare_g29_oai22 A2 ) ( spare_g29_oai22 B1 ) ( spare_g29_oai22 B2 ) ( spare_g29_xor2 A ) ( spare_g29_xor2 B ) ( spare_g29_buf A ) + USE SIGNAL ;
    - spare_g30_low ( spare_g30_tielo L ) ( spare_g30_inv0 A ) ( spare_g30_inv1 A ) ( spare_g30_nand0 A ) ( spare_g30_nand0 B ) ( spare_g30_nand1 A ) ( spare_g30_nand1 B ) ( spare_g30_nor0 A ) ( spare_g30_nor0 B ) ( spare_g30_nor1 A ) ( spare_g30_nor1 B ) ( spare_g30_aoi22 A1 ) ( spare_g30_aoi22 A2 ) ( spare_g30_aoi22 B1 ) ( spare_g30_aoi22 B2 ) ( spare_g30_oai22 A1 ) ( spare_g30_oai22 A2 ) ( spare_g30_oai22 B1 ) ( spare_g30_oai22 B2 ) ( spare_g30_xor2 A ) ( spare_g30_xor2 B ) ( spare_g30_buf A ) + USE SIGNAL ;
    - spare_g31_low ( spare_g31_tielo L ) ( spare_g31_inv0 A ) ( spare_g31_inv1 A ) ( spare_g31_nand0 A ) ( spare_g31_nand0 B ) ( spare_g31_nand1 A ) ( spare_g31_nand1 B ) ( spare_g31_nor0 A ) ( spare_g31_nor0 B ) ( spare_g31_nor1 A ) ( spare_g31_nor1 B ) ( spare_g31_aoi22 A1 ) ( spare_g31_aoi22 A2 ) ( spare_g31_aoi22 B1 ) ( spare_g31_aoi22 B2 ) ( spare_g31_oai22 A1 ) ( spare_g31_oai22 A2 ) ( spare_g31_oai22 B1 ) ( spare_g31_oai22 B2 ) ( spare_g31_xor2 A ) ( spare_g31_xor2 B ) ( spare_g31_buf A ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_reg CLK ) ( spare_g01_dff CLK ) ( spare_g02_dff CLK ) ( spare_g03_dff CLK ) ( spare_g04_dff CLK ) ( spare_g05_dff CLK ) ( spare_g06_dff CLK ) ( spare_g07_dff CLK ) ( spare_g08_dff CLK ) ( spare_g09_dff CLK ) ( spare_g10_dff CLK ) ( spare_g11_dff CLK ) ( spare_g12_dff CLK ) ( spare_g13_dff CLK ) ( spare_g14_dff CLK ) ( spare_g15_dff CLK ) ( spare_g16_dff CLK ) ( spare_g17_dff CLK ) ( spare_g18_dff CLK ) ( spare_g19_dff CLK ) ( spare_g20_dff CLK ) ( spare_g21_dff CLK ) ( spare_g22_dff CLK ) ( spare_g23_dff CLK ) ( clkbuf_0 A ) + USE SIGNAL ;
    - clknet_0 ( clkbuf_0 Y ) ( clkgate_0 CLK ) + USE SIGNAL ;
    - clknet_leaf_0 ( clkgate_0 GCLK ) ( spare_g00_dff CLK ) + USE SIGNAL ;
    - eco_flag_n ( spare_g00_dff QN ) ( spare_g01_inv0 A ) ( spare_g01_xor2 B ) + USE SIGNAL ;
    - eco_ignored_n ( spare_g00_nand0 B ) ( spare_g01_inv0 Y ) + USE SIGNAL ;
    - eco_next ( spare_g00_nand0 Y ) ( spare_g00_dff D ) + USE SIGNAL ;
    - eco_refused ( u_logic B ) ( spare_g01_xor2 Y ) + USE SIGNAL ;
    - u_logic_a ( u_logic Y ) ( spare_g00_nand0 A ) ( spare_g01_xor2 A ) + USE SIGNAL ;
    - u_reg_qn ( u_reg QN ) ( u_logic A ) + USE SIGNAL ;
END NETS
END DESIGN
