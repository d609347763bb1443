# placement of a few cells on a 3:2 die, with six of ten flops on a buffer straight off clk_root and ten SLVT NAND2 cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 N DO 475 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
- u_clocks.u_scan_mux.u_mux AO22x2_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
- u_clocks.u_gate_core.u_icg ICGx8DC_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
- u_clocks.u_gate_half.u_icg ICGx8DC_ASAP7_75t_L + PLACED ( 4320 2160 ) FS ;
- u_clocks.u_gate_qtr.u_icg ICGx8DC_ASAP7_75t_L + PLACED ( 5400 2160 ) FS ;
- _100001_ ICGx1_ASAP7_75t_L + PLACED ( 6480 2160 ) FS ;
- clkbuf_0_clk_root BUFx12_ASAP7_75t_L + PLACED ( 7560 2160 ) FS ;
- u_fft.stage_0_reg SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) FS ;
- u_fft.stage_1_reg SDFHx1_ASAP7_75t_L + PLACED ( 9720 2160 ) FS ;
- u_fft.stage_2_reg SDFHx1_ASAP7_75t_L + PLACED ( 10800 2160 ) FS ;
- u_fft.stage_3_reg SDFHx1_ASAP7_75t_L + PLACED ( 11880 2160 ) FS ;
- u_fft.stage_4_reg SDFHx1_ASAP7_75t_L + PLACED ( 12960 2160 ) FS ;
- u_fft.stage_5_reg SDFHx1_ASAP7_75t_L + PLACED ( 14040 2160 ) FS ;
- u_fft.stage_6_reg SDFHx1_ASAP7_75t_L + PLACED ( 15120 2160 ) FS ;
- u_fft.stage_7_reg SDFHx1_ASAP7_75t_L + PLACED ( 16200 2160 ) FS ;
- u_fft.stage_8_reg SDFHx1_ASAP7_75t_L + PLACED ( 17280 2160 ) FS ;
- u_fft.stage_9_reg SDFHx1_ASAP7_75t_L + PLACED ( 18360 2160 ) FS ;
- _200000_ NAND2x1_ASAP7_75t_SL + PLACED ( 19440 2160 ) FS ;
- _200001_ NAND2x1_ASAP7_75t_SL + PLACED ( 20520 2160 ) FS ;
- _200002_ NAND2x1_ASAP7_75t_SL + PLACED ( 21600 2160 ) FS ;
- _200003_ NAND2x1_ASAP7_75t_SL + PLACED ( 22680 2160 ) FS ;
- _200004_ NAND2x1_ASAP7_75t_SL + PLACED ( 2160 2430 ) N ;
- _200005_ NAND2x1_ASAP7_75t_SL + PLACED ( 3240 2430 ) N ;
- _200006_ NAND2x1_ASAP7_75t_SL + PLACED ( 4320 2430 ) N ;
- _200007_ NAND2x1_ASAP7_75t_SL + PLACED ( 5400 2430 ) N ;
- _200008_ NAND2x1_ASAP7_75t_SL + PLACED ( 6480 2430 ) N ;
- _200009_ NAND2x1_ASAP7_75t_SL + PLACED ( 7560 2430 ) N ;
- u_bin_mapper.u_bank0.u_ram fakeram7_64x28 + PLACED ( 12960 10800 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 9720 2430 ) N ;
- FILLER_0_0 FILLERxp5_ASAP7_75t_L + PLACED ( 10800 2430 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 10000 ) N ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 15000 19904 ) N ;
END PINS
NETS 8 ;
- clk_core ( PIN clk_core ) ( u_clocks.u_scan_mux.u_mux A1 ) ;
- scan_clk ( PIN scan_clk ) ( u_clocks.u_scan_mux.u_mux B1 ) ;
- clk_root ( u_clocks.u_scan_mux.u_mux Y ) ( u_clocks.u_gate_core.u_icg CLK ) ( u_clocks.u_gate_half.u_icg CLK ) ( u_clocks.u_gate_qtr.u_icg CLK ) ( clkbuf_0_clk_root A ) ;
- clk_gated ( u_clocks.u_gate_core.u_icg GCLK ) ( u_fft.stage_2_reg CLK ) ( _100001_ CLK ) ;
- clk_half ( u_clocks.u_gate_half.u_icg GCLK ) ( u_fft.stage_3_reg CLK ) ;
- clk_qtr ( u_clocks.u_gate_qtr.u_icg GCLK ) ;
- leaf_clk ( _100001_ GCLK ) ( u_fft.stage_0_reg CLK ) ( u_fft.stage_1_reg CLK ) ;
- clkbuf_0_clk_root ( clkbuf_0_clk_root Y ) ( u_fft.stage_4_reg CLK ) ( u_fft.stage_5_reg CLK ) ( u_fft.stage_6_reg CLK ) ( u_fft.stage_7_reg CLK ) ( u_fft.stage_8_reg CLK ) ( u_fft.stage_9_reg CLK ) ;
END NETS
END DESIGN
