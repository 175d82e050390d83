VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN barrow_cp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 261252 174150 ) ;
COMPONENTS 10 ;
    - u_ring_q0.u_sram fakeram7_64x256 + FIXED ( 2160 125190 ) FN ;
    - u_ring_q1.u_sram fakeram7_64x256 + FIXED ( 49410 125190 ) N ;
    - u_ring_q2.u_sram fakeram7_64x256 + FIXED ( 118660 125190 ) FN ;
    - u_ring_q3.u_sram fakeram7_64x256 + FIXED ( 165910 125190 ) N ;
    - u_ring_q4.u_sram fakeram7_64x256 + FIXED ( 2160 2160 ) S ;
    - u_ring_q5.u_sram fakeram7_64x256 + FIXED ( 49410 2160 ) FS ;
    - u_ring_q6.u_sram fakeram7_64x256 + FIXED ( 118660 2160 ) S ;
    - u_ring_q7.u_sram fakeram7_64x256 + FIXED ( 165910 2160 ) FS ;
    - u_argstore.u_arg_bank0.u_sram fakeram_256x128 + FIXED ( 211598 87990 ) FN ;
    - u_argstore.u_arg_bank1.u_sram fakeram_256x128 + FIXED ( 242318 87990 ) N ;
END COMPONENTS
PINS 9 ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 174150 ) N ;
    - fetch_valid + NET fetch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 95000 174150 ) N ;
    - argw_valid + NET argw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 235000 174150 ) N ;
    - disp_ready + NET disp_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 261252 87000 ) N ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 174150 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 0 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 230000 0 ) N ;
    - tap_tms + NET tap_tms + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 232000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 234000 0 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 160 123190 ) ( 37410 173990 ) ;
    - PLACEMENT RECT ( 47410 123190 ) ( 84660 173990 ) ;
    - PLACEMENT RECT ( 116660 123190 ) ( 153910 173990 ) ;
    - PLACEMENT RECT ( 163910 123190 ) ( 201160 173990 ) ;
    - PLACEMENT RECT ( 160 160 ) ( 37410 50960 ) ;
    - PLACEMENT RECT ( 47410 160 ) ( 84660 50960 ) ;
    - PLACEMENT RECT ( 116660 160 ) ( 153910 50960 ) ;
    - PLACEMENT RECT ( 163910 160 ) ( 201160 50960 ) ;
    - PLACEMENT RECT ( 209598 85990 ) ( 230318 173990 ) ;
    - PLACEMENT RECT ( 240318 85990 ) ( 261038 173990 ) ;
END BLOCKAGES
END DESIGN
