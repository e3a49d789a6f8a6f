VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 137560 105840 ) ;
ROW ROW_0 asap7sc7p5t 3780 3780 N DO 2477 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3780 4050 FS DO 2477 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - register_file ( 40000 40000 ) ( 96000 90000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 4 ;
    - u_stack.g_bank\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 4000 50000 ) FN ;
    - u_stack.g_bank\[1\].u_sram.u_macro fakeram7_64x256 + FIXED ( 80000 50000 ) FN ;
    - u_clock_reset.u_core_reset_sync.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 59000 25000 ) N ;
    - u_context_rf.read_a_values\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 5 ;
    - seg_data[0] + NET seg_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 105828 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 68000 12 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 70000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 72000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 74000 12 ) N ;
END PINS
NETS 5 ;
    - seg_data[0] ( PIN seg_data[0] ) ;
    - clk_core ( PIN clk_core ) ( u_clock_reset.u_core_reset_sync.first_stage$_DFF_P_ CLK ) ;
    - rst_core_n ( PIN rst_core_n ) ( u_clock_reset.u_core_reset_sync.first_stage$_DFF_P_ D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_clock_reset.u_core_reset_sync.first_stage$_DFF_P_ SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_clock_reset.u_core_reset_sync.first_stage$_DFF_P_ QN ) ;
END NETS
END DESIGN
