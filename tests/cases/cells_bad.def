VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_clock_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1000 2720 ) N ;
    - u_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 8000 2720 ) N ;
    - u_repair sky130_fd_sc_hd__buf_12 + PLACED ( 1000 5440 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 19000 2720 ) N ;
END COMPONENTS
END DESIGN
