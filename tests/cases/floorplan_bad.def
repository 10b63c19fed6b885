VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 233586 68040 ) ;
COMPONENTS 9 ;
    - u_input_queue.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 24840 ) N ;
    - u_input_queue.g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 37800 24840 ) N ;
    - u_group_table.u_sram.u_macro fakeram7_64x21 + FIXED ( 54540 55620 ) FN ;
    - u_output_queue.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 97632 24840 ) FN ;
    - u_output_queue.g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 148338 24840 ) N ;
    - u_output_queue.g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 165058 24840 ) FN ;
    - u_output_queue.g_bank\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 215786 24840 ) S ;
    - u_ingress_port.beat_index\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 18000 30000 ) N ;
    - u_ingress_port.beat_index\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 3000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 100000 19 ) N ;
    - ingress_valid + NET ingress_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + PLACED ( 28881 19 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -19 ) ( 9 19 )
        + PLACED ( 125000 19 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -60 -12 ) ( 60 12 )
        + FIXED ( 5400 68028 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress_port.beat_index\[0\]$_SDFF_PP0_ D ) ;
    - clk ( PIN clk ) ( u_ingress_port.beat_index\[0\]$_SDFF_PP0_ CLK ) ( u_ingress_port.beat_index\[1\]$_SDFF_PP0_ CLK ) ;
END NETS
END DESIGN
