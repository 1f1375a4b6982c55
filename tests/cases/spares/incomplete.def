VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN opuwo_pfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236736 183600 ) ;
ROW ROW_1_9 asap7sc7p5t 177930 2430 FS DO 1049 BY 1 STEP 54 0 ;
ROW ROW_0_9 asap7sc7p5t 177930 2160 N DO 1049 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - TAP_TAPCELL_ROW_0_9_2893 TAPCELL_ASAP7_75t_L + FIXED ( 227826 2160 ) N ;
    - spare_g000_ao21_0 AO21x1_ASAP7_75t_L + FIXED ( 223506 2160 ) N ;
    - spare_g000_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 221562 2160 ) N ;
    - spare_g000_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 224532 2160 ) N ;
    - spare_g000_inv_0 INVx1_ASAP7_75t_L + FIXED ( 224208 2160 ) N ;
    - spare_g000_inv_1 INVx1_ASAP7_75t_L + FIXED ( 224370 2160 ) N ;
    - spare_g000_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 222048 2160 ) N ;
    - spare_g000_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 222372 2160 ) N ;
    - spare_g000_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 222858 2160 ) N ;
    - spare_g000_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 223182 2160 ) N ;
    - spare_g000_oa21_0 OA21x2_ASAP7_75t_L + FIXED ( 223830 2160 ) N ;
    - spare_g000_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 220212 2160 ) N ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_L + FIXED ( 222696 2160 ) N ;
    - spare_g001_ao21_0 AO21x1_ASAP7_75t_L + FIXED ( 233172 2160 ) N ;
    - spare_g001_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 231228 2160 ) N ;
    - spare_g001_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 234198 2160 ) N ;
    - spare_g001_inv_0 INVx1_ASAP7_75t_L + FIXED ( 233874 2160 ) N ;
    - spare_g001_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 231714 2160 ) N ;
    - spare_g001_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 232038 2160 ) N ;
    - spare_g001_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 232524 2160 ) N ;
    - spare_g001_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 232848 2160 ) N ;
    - spare_g001_oa21_0 OA21x2_ASAP7_75t_L + FIXED ( 233496 2160 ) N ;
    - spare_g001_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 229878 2160 ) N ;
    - spare_g001_tielo TIELOx1_ASAP7_75t_L + FIXED ( 232362 2160 ) N ;
    - u_stride.u_degree_table._1339_ AO32x1_ASAP7_75t_L + PLACED ( 225342 3510 ) FS ;
    - u_stride.u_degree_table.stream\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 224856 2160 ) N ;
    - u_stride.u_degree_table.stream\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 226476 2160 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_g000_tie0 ( spare_g000_sdfh_0 CLK ) ( spare_g000_sdfh_0 D ) ( spare_g000_sdfh_0 SE ) ( spare_g000_sdfh_0 SI ) ( spare_g000_ao22_0 A1 ) ( spare_g000_ao22_0 A2 ) ( spare_g000_ao22_0 B1 ) ( spare_g000_ao22_0 B2 )
      ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B ) ( spare_g000_nand2_1 A ) ( spare_g000_nand2_1 B ) ( spare_g000_tielo L ) ( spare_g000_nor2_0 A ) ( spare_g000_nor2_0 B ) ( spare_g000_nor2_1 A )
      ( spare_g000_nor2_1 B ) ( spare_g000_ao21_0 A1 ) ( spare_g000_ao21_0 A2 ) ( spare_g000_ao21_0 B ) ( spare_g000_oa21_0 A1 ) ( spare_g000_oa21_0 A2 ) ( spare_g000_oa21_0 B ) ( spare_g000_inv_0 A )
      ( spare_g000_inv_1 A ) ( spare_g000_buf_0 A ) + USE SIGNAL ;
    - spare_g001_tie0 ( spare_g001_sdfh_0 CLK ) ( spare_g001_sdfh_0 D ) ( spare_g001_sdfh_0 SE ) ( spare_g001_sdfh_0 SI ) ( spare_g001_ao22_0 A1 ) ( spare_g001_ao22_0 A2 ) ( spare_g001_ao22_0 B1 ) ( spare_g001_ao22_0 B2 )
      ( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B ) ( spare_g001_nand2_1 A ) ( spare_g001_nand2_1 B ) ( spare_g001_tielo L ) ( spare_g001_nor2_0 A ) ( spare_g001_nor2_0 B ) ( spare_g001_nor2_1 A )
      ( spare_g001_nor2_1 B ) ( spare_g001_ao21_0 A1 ) ( spare_g001_ao21_0 A2 ) ( spare_g001_ao21_0 B ) ( spare_g001_oa21_0 A1 ) ( spare_g001_oa21_0 A2 ) ( spare_g001_oa21_0 B ) ( spare_g001_inv_0 A )
      ( spare_g001_buf_0 A ) + USE SIGNAL ;
    - u_stride.u_degree_table._0428_ ( u_stride.u_degree_table._1339_ Y ) ( u_stride.u_degree_table.stream\[14\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - u_stride._02931_ ( u_stride.u_degree_table.stream\[6\]$_DFFE_PP_ QN ) ( u_stride.u_degree_table.stream\[14\]$_DFFE_PP_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
