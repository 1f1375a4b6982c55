# keep-out case: wires, a cell and the M8 and M9 mesh up to the corner's clearance, none inside
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN opuwo_pfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236736 183600 ) ;
COMPONENTS 2 ;
- u_buf BUFx2_ASAP7_75t_R + PLACED ( 100008 100440 ) N ;
- u_edge BUFx2_ASAP7_75t_R + PLACED ( 205692 153090 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 2160 160760 ) ( 234232 160760 )
    NEW M9 1600 + SHAPE STRIPE ( 214760 2151 ) ( 214760 181449 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M8 1600 + SHAPE STRIPE ( 2160 176960 ) ( 234232 176960 )
    NEW M9 1600 + SHAPE STRIPE ( 230960 2151 ) ( 230960 181449 ) ;
END SPECIALNETS
NETS 2 ;
- n_in ( u_buf A ) + ROUTED M2 ( 100100 100600 ) ( 101000 * ) ;
- n_edge ( u_edge Y ) + ROUTED M4 ( 150000 153456 ) ( 206592 * ) ;
END NETS
END DESIGN
