/*
  opuwo_pfe at the typical corner, functional mode (scan_en and test_mode at 0), with core_clk 900.9 ps, mgmt_clk 4000.0 ps.
  Written from the routed block and its extracted parasitics, with the functional constraints
  less their driving cell, so every arc starts at an ideal edge on the block's pin.
  Derates: the checks (setup, hold, pulse width and period) include the block's
  on-chip-variation derates, 5% on cells and wires and 10% on the memories. The delays
  (clock to output and the clock tree paths) include none. The top level derates them with
  its own cell delay derates, and applies no check derate to this cell.
*/
library (opuwo_pfe_typical) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.363");
    index_2("0.3361,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3361,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.363");
    index_2("0.3361,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.363");
    index_2("0,5,10,20,40,80,160,319.638");
  }
  lu_table_template(template_6) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.009");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.009");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.009");
    index_2("0,5,10,20,40,80,160,319.755");
  }
  lu_table_template(template_12) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.009");
    index_2("0,5,10,20,40,80,160,319.769");
  }
  lu_table_template(template_22) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.009");
    index_2("0,5,10,20,40,80,160,319.743");
  }
  lu_table_template(template_23) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.363");
  }
  lu_table_template(template_24) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.363");
  }
  lu_table_template(template_31) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.009");
    index_2("0.194,11.52,46.08,92.16");
  }
  lu_table_template(template_32) {
    variable_1 : total_output_net_capacitance;
    index_1("0.194,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_33) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.009");
    index_2("0.194,5.76,46.08,92.16");
  }
  type ("cfg_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("cfg_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("cfg_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("desc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("fill_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 512;
    bit_from : 511;
    bit_to : 0;
  }
  type ("fill_tuser") {
    base_type : array;
    data_type : bit;
    bit_width : 11;
    bit_from : 10;
    bit_to : 0;
  }
  type ("hit_data") {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type ("pf_data") {
    base_type : array;
    data_type : bit;
    bit_width : 96;
    bit_from : 95;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }

  cell ("opuwo_pfe") {
    area : 28673.813;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("cfg_ack") {
      direction : output;
      capacitance : 0.3361;
      rise_capacitance : 0.336131;
      rise_capacitance_range (0.336131, 0.336131);
      fall_capacitance : 0.336131;
      fall_capacitance_range (0.336131, 0.336131);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("229.47,232.76,253.95,277.62,325.03",\
 "234.61,237.91,259.1,282.76,330.18",\
 "238.12,241.42,262.61,286.27,333.69",\
 "242.69,245.99,267.18,290.84,338.26",\
 "248.08,251.37,272.57,296.23,343.64",\
 "253.58,256.88,278.07,301.73,349.15");
        }
        rise_transition(template_2) {
 values("7.44,9.36,12.12,18.44,31.82,59.73,116.56,230.98");
        }
        cell_fall(template_3) {
 values("229.26,232.46,235.55,251.05,271.02,310.96",\
 "234.41,237.6,240.7,256.2,276.17,316.1",\
 "237.92,241.11,244.21,259.71,279.68,319.62",\
 "242.49,245.68,248.78,264.28,284.25,324.18",\
 "247.87,251.07,254.16,269.66,289.63,329.57",\
 "253.38,256.57,259.67,275.17,295.14,335.08");
        }
        fall_transition(template_2) {
 values("7.48,9,11.29,16.38,27.11,49.88,96.42,190.58");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("238.62,241.92,263.13,286.79,334.2",\
 "243.76,247.06,268.27,291.92,339.34",\
 "247.26,250.56,271.77,295.43,342.84",\
 "251.83,255.13,276.33,299.99,347.41",\
 "257.21,260.51,281.72,305.38,352.79",\
 "262.73,266.03,287.24,310.9,358.31");
        }
        rise_transition(template_2) {
 values("7.57,9.48,12.23,18.52,31.88,59.78,116.59,230.99");
        }
        cell_fall(template_3) {
 values("238.32,241.53,244.63,260.15,280.11,320.04",\
 "243.46,246.66,249.76,265.28,285.25,325.18",\
 "246.96,250.17,253.27,268.79,288.75,328.68",\
 "251.53,254.73,257.83,273.35,293.32,333.25",\
 "256.91,260.12,263.22,278.74,298.7,338.63",\
 "262.43,265.64,268.74,284.26,304.22,344.15");
        }
        fall_transition(template_2) {
 values("7.61,9.12,11.39,16.47,27.18,49.93,96.44,190.58");
        }
      }
    }
    pin("cfg_req") {
      direction : input;
      capacitance : 1.1756;
      rise_capacitance : 1.175257;
      rise_capacitance_range (1.038876, 1.175257);
      fall_capacitance : 1.175578;
      fall_capacitance_range (1.026028, 1.175578);
      max_transition : 319.63803;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("96.33,95.34,94.37,92.74,90.6,87.85,84.8,82.43",\
 "97.66,96.67,95.7,94.07,91.93,89.18,86.13,83.76",\
 "98.99,98.01,97.04,95.41,93.27,90.52,87.47,85.1",\
 "101.72,100.74,99.76,98.13,96,93.25,90.19,87.82",\
 "105.4,104.42,103.44,101.81,99.68,96.93,93.87,91.5",\
 "110.19,109.21,108.24,106.61,104.47,101.72,98.67,96.3",\
 "115.85,114.86,113.89,112.26,110.12,107.37,104.32,101.95",\
 "121.64,120.66,119.69,118.06,115.92,113.17,110.12,107.74");
        }
        fall_constraint(template_4) {
 values("102.11,100.95,99.79,97.48,93.69,87.8,78.47,63.91",\
 "103.44,102.28,101.12,98.81,95.02,89.12,79.8,65.24",\
 "104.78,103.62,102.45,100.14,96.36,90.46,81.14,66.58",\
 "107.5,106.34,105.18,102.87,99.08,93.19,83.87,69.31",\
 "111.18,110.02,108.86,106.55,102.76,96.87,87.55,72.99",\
 "115.97,114.81,113.65,111.34,107.55,101.66,92.34,77.78",\
 "121.63,120.47,119.31,117,113.21,107.31,97.99,83.43",\
 "127.42,126.26,125.1,122.79,119,113.11,103.79,89.23");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("-60.26,-59.17,-58.1,-56.3,-53.94,-50.91,-47.53,-44.9",\
 "-61.46,-60.37,-59.3,-57.5,-55.14,-52.11,-48.74,-46.1",\
 "-62.67,-61.58,-60.51,-58.71,-56.35,-53.32,-49.94,-47.31",\
 "-65.15,-64.06,-62.99,-61.19,-58.83,-55.8,-52.42,-49.79",\
 "-68.48,-67.4,-66.32,-64.53,-62.17,-59.14,-55.76,-53.12",\
 "-72.82,-71.74,-70.66,-68.87,-66.51,-63.48,-60.1,-57.46",\
 "-77.94,-76.85,-75.78,-73.98,-71.62,-68.59,-65.21,-62.58",\
 "-83.17,-82.08,-81.01,-79.21,-76.85,-73.82,-70.45,-67.81");
        }
        fall_constraint(template_4) {
 values("-61.98,-60.7,-59.41,-56.86,-52.67,-46.16,-35.85,-19.74",\
 "-63.18,-61.9,-60.62,-58.06,-53.88,-47.36,-37.05,-20.94",\
 "-64.39,-63.11,-61.82,-59.27,-55.08,-48.57,-38.26,-22.15",\
 "-66.87,-65.59,-64.3,-61.75,-57.56,-51.05,-40.74,-24.63",\
 "-70.2,-68.92,-67.64,-65.09,-60.9,-54.38,-44.07,-27.96",\
 "-74.54,-73.26,-71.98,-69.43,-65.24,-58.72,-48.42,-32.3",\
 "-79.66,-78.38,-77.09,-74.54,-70.35,-63.84,-53.53,-37.42",\
 "-84.89,-83.61,-82.33,-79.77,-75.58,-69.07,-58.76,-42.65");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 3.0007;
      rise_capacitance : 3.000737;
      rise_capacitance_range (2.382727, 3.000737);
      fall_capacitance : 2.999096;
      fall_capacitance_range (2.366467, 2.999096);
      max_transition : 319.00876;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_6) {
 values("78.57,78.49,78.42,78.24,77.24,75.25,71.16,62.03");
        }
        fall_constraint(template_6) {
 values("89.92,90.27,90.62,91.31,93.06,96.11,101.63,112.71");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("675.99030");
        }
        fall_constraint(scalar) {
          values("675.99030");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_7) {
 values("209.85,211.11,212.39,214.98,218.47,223.02,228.39,233.85");
        }
        cell_fall(template_7) {
 values("218.18,219.66,221.15,224.17,229.07,236.18,246.41,262.09");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_7) {
 values("278.64,279.91,281.18,283.75,287.23,291.77,297.13,302.62");
        }
        cell_fall(template_7) {
 values("294.82,296.3,297.79,300.78,305.61,312.64,322.74,338.25");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 1.0854;
      rise_capacitance : 1.085055;
      rise_capacitance_range (0.948674, 1.085055);
      fall_capacitance : 1.085376;
      fall_capacitance_range (0.935826, 1.085376);
      max_transition : 319.75500;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("-214.42,-213.34,-212.26,-210.5,-208.21,-205.28,-202.1,-199.84",\
 "-215.62,-214.54,-213.46,-211.7,-209.41,-206.48,-203.3,-201.04",\
 "-216.83,-215.75,-214.67,-212.91,-210.62,-207.69,-204.51,-202.25",\
 "-219.29,-218.2,-217.13,-215.37,-213.08,-210.15,-206.97,-204.7",\
 "-222.61,-221.52,-220.45,-218.68,-216.39,-213.47,-210.29,-208.02",\
 "-226.93,-225.85,-224.78,-223.01,-220.72,-217.8,-214.61,-212.35",\
 "-232.03,-230.95,-229.88,-228.11,-225.82,-222.89,-219.71,-217.45",\
 "-237.22,-236.14,-235.07,-233.3,-231.01,-228.09,-224.9,-222.64");
        }
        fall_constraint(template_8) {
 values("-220.35,-219.07,-217.8,-215.3,-211.25,-204.98,-195.13,-179.89",\
 "-221.55,-220.27,-219,-216.51,-212.45,-206.18,-196.33,-181.09",\
 "-222.76,-221.48,-220.21,-217.72,-213.66,-207.39,-197.54,-182.3",\
 "-225.21,-223.94,-222.66,-220.17,-216.11,-209.85,-200,-184.76",\
 "-228.53,-227.26,-225.98,-223.49,-219.43,-213.17,-203.32,-188.08",\
 "-232.86,-231.59,-230.31,-227.82,-223.76,-217.5,-207.65,-192.41",\
 "-237.96,-236.68,-235.41,-232.92,-228.86,-222.59,-212.75,-197.51",\
 "-243.15,-241.87,-240.6,-238.11,-234.05,-227.79,-217.94,-202.7");
        }
      }
    }
    pin("desc_valid") {
      direction : input;
      capacitance : 0.9539;
      rise_capacitance : 0.953617;
      rise_capacitance_range (0.817236, 0.953617);
      fall_capacitance : 0.953938;
      fall_capacitance_range (0.804388, 0.953938);
      max_transition : 319.76932;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_12) {
 values("206.36,205.3,204.25,202.53,200.39,197.73,194.85,192.94",\
 "207.69,206.63,205.58,203.86,201.72,199.06,196.18,194.27",\
 "209.03,207.97,206.92,205.2,203.06,200.4,197.52,195.61",\
 "211.72,210.66,209.61,207.89,205.75,203.09,200.22,198.3",\
 "215.37,214.32,213.27,211.54,209.4,206.74,203.87,201.95",\
 "220.14,219.09,218.04,216.31,214.17,211.51,208.64,206.72",\
 "225.77,224.72,223.67,221.95,219.81,217.14,214.27,212.35",\
 "231.54,230.48,229.43,227.71,225.57,222.9,220.03,218.11");
        }
        fall_constraint(template_12) {
 values("194.01,192.78,191.55,189.21,185.53,179.82,170.82,156.88",\
 "195.34,194.11,192.87,190.54,186.86,181.15,172.15,158.21",\
 "196.68,195.45,194.22,191.88,188.2,182.49,173.49,159.55",\
 "199.37,198.14,196.91,194.57,190.89,185.18,176.19,162.25",\
 "203.02,201.79,200.56,198.23,194.55,188.83,179.84,165.9",\
 "207.79,206.56,205.33,203,199.32,193.6,184.61,170.67",\
 "213.43,212.19,210.96,208.63,204.95,199.23,190.24,176.3",\
 "219.19,217.95,216.72,214.39,210.71,204.99,196,182.06");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_12) {
 values("28.74,29.9,31.06,32.95,35.32,38.27,41.44,43.57",\
 "27.54,28.7,29.86,31.75,34.12,37.06,40.24,42.37",\
 "26.33,27.49,28.65,30.54,32.91,35.85,39.03,41.16",\
 "23.87,25.03,26.19,28.08,30.45,33.4,36.57,38.71",\
 "20.55,21.72,22.87,24.76,27.13,30.08,33.25,35.39",\
 "16.22,17.39,18.54,20.44,22.8,25.75,28.93,31.06",\
 "11.13,12.29,13.44,15.34,17.71,20.65,23.83,25.96",\
 "5.93,7.1,8.25,10.15,12.51,15.46,18.64,20.77");
        }
        fall_constraint(template_12) {
 values("28.56,29.92,31.28,33.85,37.92,44.23,54.19,69.63",\
 "27.36,28.72,30.08,32.65,36.71,43.03,52.99,68.43",\
 "26.15,27.51,28.87,31.44,35.5,41.82,51.78,67.22",\
 "23.69,25.05,26.41,28.98,33.05,39.36,49.32,64.76",\
 "20.38,21.73,23.09,25.66,29.73,36.05,46,61.44",\
 "16.05,17.41,18.76,21.34,25.4,31.72,41.67,57.11",\
 "10.95,12.31,13.66,16.24,20.3,26.62,36.58,52.02",\
 "5.76,7.12,8.47,11.05,15.11,21.43,31.38,46.83");
        }
      }
    }
    pin("hit_valid") {
      direction : input;
      capacitance : 0.9571;
      rise_capacitance : 0.956804;
      rise_capacitance_range (0.820423, 0.956804);
      fall_capacitance : 0.957125;
      fall_capacitance_range (0.807575, 0.957125);
      max_transition : 319.74329;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_22) {
 values("216.47,215.42,214.37,212.64,210.5,207.83,204.95,203.02",\
 "217.8,216.74,215.69,213.97,211.83,209.16,206.28,204.35",\
 "219.14,218.09,217.04,215.31,213.17,210.5,207.62,205.69",\
 "221.84,220.78,219.73,218.01,215.86,213.19,210.31,208.38",\
 "225.49,224.43,223.38,221.66,219.51,216.84,213.96,212.03",\
 "230.26,229.2,228.15,226.43,224.28,221.61,218.73,216.8",\
 "235.89,234.83,233.78,232.06,229.92,227.24,224.37,222.43",\
 "241.65,240.59,239.54,237.82,235.68,233.01,230.13,228.19");
        }
        fall_constraint(template_22) {
 values("205.31,204.07,202.84,200.51,196.83,191.12,182.12,168.16",\
 "206.63,205.4,204.17,201.84,198.16,192.45,183.45,169.49",\
 "207.97,206.74,205.51,203.18,199.5,193.79,184.79,170.83",\
 "210.67,209.43,208.2,205.87,202.19,196.48,187.48,173.53",\
 "214.32,213.09,211.86,209.52,205.85,200.14,191.13,177.18",\
 "219.09,217.86,216.63,214.29,210.62,204.91,195.9,181.95",\
 "224.72,223.49,222.26,219.92,216.25,210.54,201.54,187.58",\
 "230.48,229.25,228.02,225.69,222.01,216.3,207.3,193.34");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_22) {
 values("-25.96,-24.79,-23.64,-21.75,-19.38,-16.44,-13.26,-11.12",\
 "-27.16,-25.99,-24.84,-22.95,-20.58,-17.64,-14.46,-12.32",\
 "-28.37,-27.2,-26.05,-24.16,-21.79,-18.85,-15.67,-13.53",\
 "-30.82,-29.66,-28.51,-26.61,-24.25,-21.3,-18.13,-15.99",\
 "-34.14,-32.98,-31.83,-29.93,-27.57,-24.62,-21.44,-19.31",\
 "-38.47,-37.31,-36.15,-34.26,-31.9,-28.95,-25.77,-23.64",\
 "-43.57,-42.4,-41.25,-39.36,-36.99,-34.05,-30.87,-28.73",\
 "-48.76,-47.6,-46.44,-44.55,-42.19,-39.24,-36.06,-33.93");
        }
        fall_constraint(template_22) {
 values("-19.25,-17.89,-16.53,-13.97,-9.91,-3.6,6.36,21.82",\
 "-20.45,-19.09,-17.74,-15.17,-11.11,-4.8,5.16,20.62",\
 "-21.66,-20.3,-18.95,-16.38,-12.32,-6.01,3.95,19.41",\
 "-24.12,-22.76,-21.4,-18.83,-14.78,-8.47,1.5,16.96",\
 "-27.43,-26.08,-24.72,-22.15,-18.09,-11.79,-1.82,13.64",\
 "-31.76,-30.4,-29.05,-26.48,-22.42,-16.12,-6.15,9.31",\
 "-36.86,-35.5,-34.15,-31.58,-27.52,-21.21,-11.25,4.21",\
 "-42.05,-40.69,-39.34,-36.77,-32.71,-26.41,-16.44,-0.98");
        }
      }
    }
    pin("mgmt_clk") {
      direction : input;
      clock : true;
      capacitance : 2.8225;
      rise_capacitance : 2.822537;
      rise_capacitance_range (2.204527, 2.822537);
      fall_capacitance : 2.820897;
      fall_capacitance_range (2.188267, 2.820897);
      max_transition : 319.36322;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_23) {
 values("60.99,60.91,60.84,60.68,59.68,57.69,53.6,44.46");
        }
        fall_constraint(template_23) {
 values("56.58,56.92,57.27,57.96,59.72,62.77,68.29,79.4");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("594.25635");
        }
        fall_constraint(scalar) {
          values("594.25635");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_24) {
 values("135.05,136.31,137.58,140.19,143.7,148.27,153.66,159.16");
        }
        cell_fall(template_24) {
 values("140.56,142.03,143.52,146.55,151.48,158.63,168.88,184.6");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_24) {
 values("147.87,149.13,150.41,153,156.51,161.07,166.46,171.98");
        }
        cell_fall(template_24) {
 values("157.59,159.06,160.54,163.56,168.41,175.45,185.58,201.14");
        }
      }
    }
    pin("pf_valid") {
      direction : output;
      capacitance : 0.1940;
      rise_capacitance : 0.194003;
      rise_capacitance_range (0.194003, 0.194003);
      fall_capacitance : 0.194003;
      fall_capacitance_range (0.194003, 0.194003);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_31) {
 values("429.11,441.69,477.14,524.43",\
 "434.23,446.81,482.27,529.55",\
 "437.73,450.31,485.76,533.05",\
 "442.28,454.86,490.32,537.6",\
 "447.65,460.23,495.68,542.97",\
 "453.11,465.69,501.15,548.43");
        }
        rise_transition(template_32) {
 values("5.88,8.18,11.11,17.58,31.13,59.1,115.89,229.93");
        }
        cell_fall(template_33) {
 values("432.68,438.94,474.28,514.14",\
 "437.81,444.07,479.4,519.26",\
 "441.3,447.56,482.89,522.75",\
 "445.86,452.12,487.45,527.31",\
 "451.22,457.48,492.82,532.68",\
 "456.69,462.95,498.28,538.14");
        }
        fall_transition(template_32) {
 values("6.1,7.89,10.28,15.48,26.38,49.21,95.7,189.47");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_31) {
 values("444.8,457.39,492.84,540.12",\
 "449.91,462.5,497.95,545.22",\
 "453.39,465.97,501.43,548.7",\
 "457.93,470.52,505.97,553.25",\
 "463.29,475.88,511.33,558.61",\
 "468.78,481.37,516.82,564.1");
        }
        rise_transition(template_32) {
 values("6.01,8.29,11.2,17.67,31.19,59.13,115.9,229.94");
        }
        cell_fall(template_33) {
 values("448.31,454.59,489.92,529.77",\
 "453.42,459.69,495.02,534.88",\
 "456.9,463.17,498.5,538.36",\
 "461.44,467.71,503.04,542.9",\
 "466.8,473.08,508.41,548.26",\
 "472.29,478.57,513.9,553.75");
        }
        fall_transition(template_32) {
 values("6.23,8.02,10.39,15.58,26.44,49.25,95.72,189.47");
        }
      }
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 3.1727;
      rise_capacitance : 3.172668;
      rise_capacitance_range (2.554658, 3.172668);
      fall_capacitance : 3.171027;
      fall_capacitance_range (2.538398, 3.171027);
      max_transition : 319.14417;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.3736;
      rise_capacitance : 1.373239;
      rise_capacitance_range (1.236858, 1.373239);
      fall_capacitance : 1.373560;
      fall_capacitance_range (1.224010, 1.373560);
      max_transition : 319.57617;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 1.3167;
      rise_capacitance : 1.316389;
      rise_capacitance_range (1.180008, 1.316389);
      fall_capacitance : 1.316710;
      fall_capacitance_range (1.167160, 1.316710);
      max_transition : 319.68457;
    }
    bus("desc_data") {
      bus_type : desc_data;
      direction : input;
      capacitance : 0.0000;
    pin("desc_data[63]") {
      direction : input;
      capacitance : 0.0116;
      rise_capacitance : 0.011616;
      rise_capacitance_range (0.011616, 0.011616);
      fall_capacitance : 0.011616;
      fall_capacitance_range (0.011616, 0.011616);
      max_transition : 320.00000;
    }
    pin("desc_data[62]") {
      direction : input;
      capacitance : 0.0131;
      rise_capacitance : 0.013061;
      rise_capacitance_range (0.013061, 0.013061);
      fall_capacitance : 0.013061;
      fall_capacitance_range (0.013061, 0.013061);
      max_transition : 320.00000;
    }
    }
  }
}
