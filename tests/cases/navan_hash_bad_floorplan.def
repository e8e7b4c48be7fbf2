VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN navan_hash ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 565920 168480 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 N DO 10480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 84240 N DO 10480 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- u_tile_0 hash_tile + FIXED ( 4320 104220 ) N ;
- u_tile_1 hash_tile + FIXED ( 138672 104220 ) N ;
- u_tile_2 hash_tile + FIXED ( 276912 104220 ) N ;
- u_tile_3 hash_tile + FIXED ( 407376 104220 ) N ;
- u_tile_4 hash_tile + FIXED ( 4320 1080 ) N ;
- u_tile_5 hash_tile + FIXED ( 138672 1080 ) N ;
- u_tile_6 hash_tile + FIXED ( 276912 1080 ) N ;
- u_tile_7 hash_tile + FIXED ( 407376 1080 ) N ;
- spine_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 270000 84240 ) N ;
- stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 120000 ) N ;
- lockup DLLx1_ASAP7_75t_R + PLACED ( 280000 84240 ) N ;
END COMPONENTS

PINS 6 ;
- phv_in_valid + NET phv_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -250 -16 ) ( 250 16 ) + PLACED ( 250 84000 ) N ;
- phv_out_valid + NET phv_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -250 -16 ) ( 250 16 ) + PLACED ( 565670 84000 ) N ;
- result_valid[0] + NET result_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -250 ) ( 16 250 ) + PLACED ( 60000 250 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -250 ) ( 16 250 ) + PLACED ( 100000 250 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -250 ) ( 16 250 ) + PLACED ( 101000 250 ) N ;
- debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -250 ) ( 16 250 ) + PLACED ( 102000 250 ) N ;
END PINS

NETS 6 ;
- phv_in_valid ( PIN phv_in_valid ) ( spine_flop D ) ;
- phv_out_valid ( PIN phv_out_valid ) ( spine_flop QN ) ;
- result_valid[0] ( PIN result_valid[0] ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_tile_0 scan_in[0] ) ;
- tile_chain_end ( u_tile_0 scan_out[0] ) ( lockup D ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
