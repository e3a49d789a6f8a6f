VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 6 ;
    - u_context_rf.read_a_values\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 40500 ) N ;
    - u_context_rf.read_b_values\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 40770 ) FS ;
    - u_context_rf.g_context\[0\].stored\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 30240 ) N ;
    - u_context_rf.g_context\[1\].stored\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 50220 ) N ;
    - u_context_rf.g_context\[2\].stored\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 45000 40500 ) N ;
    - u_context_rf.g_context\[3\].stored\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 65000 40500 ) N ;
END COMPONENTS
END DESIGN
