VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN first_cell_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 90000 ) ;
ROW ROW_0 asap7sc7p5t 5000 0 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5000 270 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 5000 540 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 5000 810 FS DO 556 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_sram fakeram_256x128 + FIXED ( 12000 2080 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_R + FIXED ( 5000 540 ) N ;
    - data_buffer_0 BUFx2_ASAP7_75t_R + FIXED ( 10000 0 ) N ;
    - data_buffer_1 BUFx2_ASAP7_75t_R + FIXED ( 11000 270 ) FS ;
    - reset_buffer BUFx2_ASAP7_75t_R + FIXED ( 19000 810 ) FS ;
    - clock_root BUFx4_ASAP7_75t_R + FIXED ( 20000 0 ) N ;
    - ahb_register DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 540 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8000 42 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 42 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 19000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 20000 42 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 50000 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_buffer A ) + USE SIGNAL
      + ROUTED M5 ( 8000 42 ) ( * 675 ) VIA45 NEW M4 ( 8000 675 ) ( 5045 * ) ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( data_buffer_0 A ) + USE SIGNAL
      + ROUTED M5 ( 10000 42 ) ( * 135 ) VIA45 NEW M4 ( 10000 135 ) ( 10045 * ) ;
    - s_axis_tdata[1] ( PIN s_axis_tdata[1] ) ( data_buffer_1 A ) + USE SIGNAL
      + ROUTED M5 ( 11000 42 ) ( * 405 ) VIA45 NEW M4 ( 11000 405 ) ( 11045 * ) ;
    - rst_n ( PIN rst_n ) ( reset_buffer A ) + USE SIGNAL
      + ROUTED M5 ( 19000 42 ) ( * 945 ) VIA45 NEW M4 ( 19000 945 ) ( 19045 * ) ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M5 ( 20000 42 ) ( * 135 ) VIA45 NEW M4 ( 20000 135 ) ( 20045 * ) ;
    - hclk ( PIN hclk ) ( ahb_register CLK ) + USE CLOCK
      + ROUTED M4 ( 42 50000 ) ( 30000 * ) NEW M5 ( 30000 50000 ) ( * 675 ) ;
END NETS
END DESIGN
