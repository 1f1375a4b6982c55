VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) FS ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 2160 ) FS ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4428 2160 ) FS ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 6048 2160 ) FS ;
    - reg_3 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 7668 2160 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) N ;
    - reg_4 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 2430 ) N ;
    - reg_5 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4428 2430 ) N ;
    - reg_6 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 6048 2430 ) N ;
    - reg_7 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 7668 2430 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2700 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 2700 ) FS ;
    - clkbuf_1_0__f_clk BUFx4_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3726 2700 ) FS ;
    - clkbuf_1_1__f_clk BUFx4_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4644 2700 ) FS ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 5562 2700 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2970 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 2970 ) N ;
    - u_buf_1 BUFx4_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3618 2970 ) N ;
    - u_buf_2 BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4428 2970 ) N ;
    - u_buf_3 BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 5238 2970 ) N ;
    - u_buf_4 BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 6048 2970 ) N ;
    - u_buf_5 BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 6858 2970 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 7668 2970 ) N ;
    - u_nand_1 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8424 2970 ) N ;
    - u_nand_2 NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 9180 2970 ) N ;
    - u_nand_3 NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 9936 2970 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10692 2970 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 11394 2970 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 2160 3240 ) FS ;
    - FILLER_4_0 FILLER_ASAP7_75t_R + PLACED ( 2808 3240 ) FS ;
    - FILLER_4_1 FILLER_ASAP7_75t_R + PLACED ( 3456 3240 ) FS ;
    - TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 2160 3510 ) N ;
    - DECAP_5_0 DECAPx2_ASAP7_75t_R + PLACED ( 2808 3510 ) N ;
    - u_bank.u_macro fakeram7_256x32 + FIXED ( 24000 3840 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 42 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7008 42 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8016 42 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9024 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 12960 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2970 ) ( 12960 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3510 ) ( 12960 * )
      NEW M4 96 + SHAPE STRIPE ( 4000 2160 ) ( * 3780 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 12960 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2700 ) ( 12960 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3240 ) ( 12960 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3780 ) ( 12960 * )
      NEW M4 96 + SHAPE STRIPE ( 8000 2160 ) ( * 3780 )
      ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M2 ( 2160 2295 ) ( 3240 * )
      NEW M3 ( 3240 2295 ) ( * 2835 )
      ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) ( clkbuf_1_1__f_clk A ) + USE CLOCK
      + ROUTED M2 ( 2376 2295 ) ( 3456 * )
      NEW M3 ( 3456 2295 ) ( * 2835 )
      ;
    - clknet_1_0__f_clk ( clkbuf_1_0__f_clk Y ) ( reg_0 CLK ) ( reg_1 CLK ) ( reg_2 CLK ) ( reg_3 CLK ) ( u_bank.u_macro clk ) ( u_gate.u_icg CLK ) + USE CLOCK
      + ROUTED M2 ( 2592 2295 ) ( 3672 * )
      NEW M3 ( 3672 2295 ) ( * 2835 )
      ;
    - clknet_1_1__f_clk ( clkbuf_1_1__f_clk Y ) ( reg_4 CLK ) ( reg_5 CLK ) + USE CLOCK
      + ROUTED M2 ( 2808 2295 ) ( 3888 * )
      NEW M3 ( 3888 2295 ) ( * 2835 )
      ;
    - gated_clk ( u_gate.u_icg GCLK ) ( reg_6 CLK ) ( reg_7 CLK ) + USE CLOCK
      + ROUTED M2 ( 3024 2295 ) ( 4104 * )
      NEW M3 ( 4104 2295 ) ( * 2835 )
      ;
    - en ( PIN en ) ( u_gate.u_icg ENA ) + USE SIGNAL
      + ROUTED M2 ( 3240 2295 ) ( 4320 * )
      NEW M3 ( 4320 2295 ) ( * 2835 )
      ;
    - in_data ( PIN in_data ) ( u_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3456 2295 ) ( 4536 * )
      NEW M3 ( 4536 2295 ) ( * 2835 )
      ;
    - data_0 ( u_buf_0 Y ) ( u_nand_0 A ) ( u_nand_1 A ) + USE SIGNAL
      + ROUTED M2 ( 3672 2295 ) ( 4752 * )
      NEW M3 ( 4752 2295 ) ( * 2835 )
      ;
    - data_1 ( u_nand_0 Y ) ( u_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3888 2295 ) ( 4968 * )
      NEW M3 ( 4968 2295 ) ( * 2835 )
      ;
    - data_2 ( u_inv_0 Y ) ( reg_0 D ) + USE SIGNAL
      + ROUTED M2 ( 4104 2295 ) ( 5184 * )
      NEW M3 ( 5184 2295 ) ( * 2835 )
      ;
    - out_data ( u_buf_5 Y ) ( PIN out_data ) + USE SIGNAL
      + ROUTED M2 ( 4320 2295 ) ( 5400 * )
      NEW M3 ( 5400 2295 ) ( * 2835 )
      ;
END NETS
END DESIGN
