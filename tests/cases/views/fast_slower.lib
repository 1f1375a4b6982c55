/*
  opuwo_pfe at the fast corner, functional mode (scan_en and test_mode at 0), with core_clk 900.9 ps, mgmt_clk 4000.0 ps.
  Written from the routed block and its extracted parasitics, with the functional constraints
  less their driving cell, so every arc starts at an ideal edge on the block's pin.
  Derates: the checks (setup, hold, pulse width and period) include the block's
  on-chip-variation derates, 5% on cells and wires and 10% on the memories. The delays
  (clock to output and the clock tree paths) include none. The top level derates them with
  its own cell delay derates, and applies no check derate to this cell.
*/
library (opuwo_pfe_fast) {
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
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.294");
    index_2("0.3361,5.76,46.08,92.16");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3361,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.294");
    index_2("0.3361,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3361,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.294");
    index_2("0,5,10,20,40,80,160,319.609");
  }
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,318.907");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,318.907");
  }
  lu_table_template(template_9) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,318.907");
    index_2("0,5,10,20,40,80,160,319.733");
  }
  lu_table_template(template_12) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,318.907");
    index_2("0,5,10,20,40,80,160,319.748");
  }
  lu_table_template(template_20) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,318.907");
    index_2("0,5,10,20,40,80,160,319.72");
  }
  lu_table_template(template_21) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.294");
  }
  lu_table_template(template_22) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.294");
  }
  lu_table_template(template_28) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,318.907");
    index_2("0.194,11.52,46.08,92.16");
  }
  lu_table_template(template_29) {
    variable_1 : total_output_net_capacitance;
    index_1("0.194,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_30) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,318.907");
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
 values("182.11,186.97,217.66,252.73",\
 "184.58,189.44,220.12,255.2",\
 "186.53,191.38,222.07,257.14",\
 "189.04,193.9,224.59,259.66",\
 "192.33,197.18,227.87,262.94",\
 "195.9,200.76,231.44,266.52",\
 "199.09,203.95,234.63,269.71");
        }
        rise_transition(template_2) {
 values("5.77,9.23,13.85,23.97,44.93,87.56,173.47");
        }
        cell_fall(template_3) {
 values("183.28,188.1,200.25,215.84,246.99",\
 "185.74,190.56,202.71,218.31,249.45",\
 "187.69,192.51,204.66,220.26,251.4",\
 "190.21,195.02,207.18,222.77,253.92",\
 "193.49,198.31,210.46,226.06,257.2",\
 "197.07,201.88,214.03,229.63,260.78",\
 "200.26,205.07,217.23,232.82,263.97");
        }
        fall_transition(template_4) {
 values("6.04,7.18,8.92,12.97,21.64,39.78,76.89,151.98");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("189.12,193.99,224.67,259.74",\
 "191.58,196.44,227.13,262.2",\
 "193.52,198.38,229.07,264.14",\
 "196.02,200.89,231.57,266.64",\
 "199.3,204.16,234.85,269.92",\
 "202.87,207.73,238.42,273.49",\
 "206.07,210.94,241.63,276.7");
        }
        rise_transition(template_2) {
 values("5.95,9.39,14,24.1,45.06,87.67,173.57");
        }
        cell_fall(template_3) {
 values("190.41,195.24,207.39,222.99,254.13",\
 "192.87,197.69,209.85,225.45,256.58",\
 "194.81,199.63,211.79,227.38,258.52",\
 "197.31,202.14,214.29,229.89,261.03",\
 "200.59,205.41,217.57,233.17,264.3",\
 "204.16,208.98,221.14,236.74,267.87",\
 "207.36,212.19,224.34,239.94,271.08");
        }
        fall_transition(template_4) {
 values("6.16,7.29,9.01,13.04,21.69,39.82,76.89,152.01");
        }
      }
    }
    pin("cfg_req") {
      direction : input;
      capacitance : 1.2503;
      rise_capacitance : 1.249946;
      rise_capacitance_range (1.122295, 1.249946);
      fall_capacitance : 1.250287;
      fall_capacitance_range (1.107531, 1.250287);
      max_transition : 319.60950;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : hold_rising;
        rise_constraint(template_5) {
 values("81.22,80.37,79.53,78.27,76.55,74.37,72.25,70.99",\
 "82.53,81.68,80.84,79.58,77.86,75.68,73.56,72.3",\
 "83.8,82.95,82.12,80.85,79.13,76.95,74.83,73.57",\
 "85.83,84.98,84.15,82.88,81.17,78.99,76.86,75.61",\
 "88.46,87.62,86.78,85.51,83.8,81.62,79.49,78.24",\
 "91.91,91.06,90.22,88.96,87.24,85.06,82.93,81.68",\
 "95.65,94.8,93.97,92.7,90.99,88.81,86.68,85.43",\
 "99.02,98.17,97.33,96.07,94.35,92.17,90.05,88.79");
        }
        fall_constraint(template_5) {
 values("89.88,88.79,87.71,85.67,82.48,77.19,69.03,56.36",\
 "91.19,90.1,89.02,86.98,83.79,78.5,70.34,57.66",\
 "92.46,91.37,90.29,88.25,85.06,79.77,71.61,58.94",\
 "94.5,93.41,92.32,90.28,87.09,81.8,73.64,60.97",\
 "97.13,96.04,94.95,92.91,89.72,84.44,76.27,63.6",\
 "100.57,99.48,98.39,96.36,93.16,87.88,79.71,67.04",\
 "104.32,103.22,102.14,100.1,96.91,91.62,83.46,70.79",\
 "107.68,106.59,105.51,103.47,100.28,94.99,86.83,74.16");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : setup_rising;
        rise_constraint(template_5) {
 values("-51.76,-50.82,-49.9,-48.5,-46.61,-44.19,-41.84,-40.45",\
 "-52.94,-52,-51.08,-49.68,-47.79,-45.38,-43.03,-41.64",\
 "-54.1,-53.16,-52.24,-50.84,-48.95,-46.54,-44.18,-42.8",\
 "-55.95,-55.01,-54.09,-52.69,-50.8,-48.39,-46.04,-44.65",\
 "-58.34,-57.4,-56.48,-55.08,-53.19,-50.78,-48.42,-47.04",\
 "-61.46,-60.52,-59.6,-58.2,-56.31,-53.9,-51.55,-50.16",\
 "-64.85,-63.92,-63,-61.6,-59.7,-57.29,-54.94,-53.55",\
 "-67.88,-66.95,-66.03,-64.63,-62.73,-60.32,-57.97,-56.58");
        }
        fall_constraint(template_5) {
 values("-53.98,-52.77,-51.57,-49.32,-45.79,-39.95,-30.91,-16.91",\
 "-55.16,-53.96,-52.76,-50.51,-46.98,-41.13,-32.1,-18.09",\
 "-56.32,-55.11,-53.92,-51.66,-48.13,-42.29,-33.26,-19.25",\
 "-58.17,-56.96,-55.77,-53.51,-49.98,-44.14,-35.11,-21.1",\
 "-60.56,-59.35,-58.15,-55.9,-52.37,-46.53,-37.5,-23.49",\
 "-63.68,-62.47,-61.28,-59.02,-55.49,-49.65,-40.62,-26.61",\
 "-67.07,-65.87,-64.67,-62.42,-58.89,-53.04,-44.01,-30.01",\
 "-70.11,-68.9,-67.7,-65.45,-61.92,-56.07,-47.04,-33.04");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 3.2759;
      rise_capacitance : 3.273427;
      rise_capacitance_range (2.652606, 3.273427);
      fall_capacitance : 3.275947;
      fall_capacitance_range (2.635396, 3.275947);
      max_transition : 318.90668;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_7) {
 values("61.99,61.95,61.87,61.44,60.33,58.15,53.29,43.36");
        }
        fall_constraint(template_7) {
 values("72.64,72.94,73.26,74.08,75.76,78.76,84.76,96.32");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("598.28278");
        }
        fall_constraint(scalar) {
          values("598.28278");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_8) {
 values("170.63,171.87,173.07,175,177.49,180.75,184.29,187.46");
        }
        cell_fall(template_8) {
 values("177.44,178.86,180.26,182.82,186.74,192.63,201.67,215.64");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_8) {
 values("229.84,231.08,232.28,234.18,236.67,239.92,243.47,246.66");
        }
        cell_fall(template_8) {
 values("242.12,243.53,244.92,247.44,251.29,257.1,266.02,279.9");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 1.1601;
      rise_capacitance : 1.159744;
      rise_capacitance_range (1.032093, 1.159744);
      fall_capacitance : 1.160085;
      fall_capacitance_range (1.017329, 1.160085);
      max_transition : 319.73303;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_9) {
 values("-178.82,-177.9,-176.98,-175.62,-173.79,-171.54,-169.54,-168.58",\
 "-180.01,-179.08,-178.17,-176.8,-174.97,-172.72,-170.72,-169.76",\
 "-181.15,-180.22,-179.31,-177.95,-176.11,-173.86,-171.86,-170.9",\
 "-182.97,-182.05,-181.14,-179.77,-177.94,-175.69,-173.69,-172.73",\
 "-185.34,-184.42,-183.5,-182.14,-180.3,-178.06,-176.06,-175.1",\
 "-188.44,-187.51,-186.6,-185.24,-183.4,-181.15,-179.15,-178.19",\
 "-191.8,-190.88,-189.97,-188.6,-186.77,-184.52,-182.52,-181.56",\
 "-194.82,-193.89,-192.98,-191.61,-189.78,-187.53,-185.53,-184.57");
        }
        fall_constraint(template_9) {
 values("-182.75,-181.58,-180.4,-178.22,-174.83,-169.29,-160.88,-147.8",\
 "-183.94,-182.76,-181.59,-179.4,-176.01,-170.47,-162.06,-148.98",\
 "-185.08,-183.9,-182.73,-180.54,-177.16,-171.61,-163.2,-150.13",\
 "-186.91,-185.73,-184.55,-182.37,-178.98,-173.44,-165.03,-151.95",\
 "-189.27,-188.1,-186.92,-184.74,-181.35,-175.81,-167.4,-154.32",\
 "-192.37,-191.19,-190.02,-187.83,-184.44,-178.9,-170.49,-157.41",\
 "-195.73,-194.56,-193.38,-191.2,-187.81,-182.27,-173.86,-160.78",\
 "-198.75,-197.57,-196.4,-194.21,-190.82,-185.28,-176.87,-163.79");
        }
      }
    }
    pin("desc_valid") {
      direction : input;
      capacitance : 1.0286;
      rise_capacitance : 1.028306;
      rise_capacitance_range (0.900655, 1.028306);
      fall_capacitance : 1.028647;
      fall_capacitance_range (0.885891, 1.028647);
      max_transition : 319.74844;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_12) {
 values("173.66,172.78,171.9,170.55,168.85,166.75,164.74,164.1",\
 "174.97,174.08,173.21,171.86,170.16,168.06,166.04,165.41",\
 "176.22,175.33,174.46,173.11,171.41,169.31,167.29,166.66",\
 "178.22,177.34,176.46,175.12,173.41,171.31,169.3,168.67",\
 "180.83,179.95,179.07,177.72,176.02,173.92,171.91,171.28",\
 "184.25,183.37,182.49,181.14,179.44,177.34,175.33,174.7",\
 "187.97,187.09,186.21,184.87,183.16,181.06,179.05,178.42",\
 "191.32,190.43,189.56,188.21,186.51,184.41,182.39,181.76");
        }
        fall_constraint(template_12) {
 values("163.93,162.75,161.59,159.6,156.4,151.35,143.58,131.53",\
 "165.24,164.06,162.9,160.91,157.71,152.66,144.89,132.84",\
 "166.49,165.31,164.15,162.16,158.96,153.91,146.14,134.09",\
 "168.49,167.32,166.15,164.17,160.97,155.91,148.14,136.09",\
 "171.1,169.93,168.76,166.78,163.58,158.52,150.75,138.7",\
 "174.52,173.34,172.18,170.2,166.99,161.94,154.17,142.12",\
 "178.24,177.07,175.9,173.92,170.72,165.67,157.89,145.85",\
 "181.59,180.41,179.25,177.26,174.06,169.01,161.24,149.19");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_12) {
 values("14.31,15.28,16.25,17.72,19.61,21.93,24.15,24.88",\
 "13.12,14.1,15.06,16.54,18.42,20.75,22.96,23.7",\
 "11.98,12.96,13.92,15.4,17.28,19.6,21.82,22.56",\
 "10.16,11.13,12.1,13.57,15.46,17.78,20,20.73",\
 "7.79,8.76,9.73,11.2,13.09,15.41,17.63,18.36",\
 "4.69,5.67,6.63,8.11,9.99,12.32,14.53,15.27",\
 "1.33,2.3,3.27,4.74,6.63,8.95,11.17,11.9",\
 "-1.69,-0.71,0.25,1.73,3.61,5.94,8.15,8.89");
        }
        fall_constraint(template_12) {
 values("15.38,16.67,17.96,20.15,23.68,29.27,37.86,51.18",\
 "14.2,15.49,16.77,18.96,22.49,28.09,36.68,50",\
 "13.06,14.35,15.63,17.82,21.35,26.95,35.53,48.86",\
 "11.23,12.52,13.81,16,19.53,25.12,33.71,47.03",\
 "8.86,10.16,11.44,13.63,17.16,22.75,31.34,44.66",\
 "5.77,7.06,8.34,10.53,14.06,19.66,28.24,41.57",\
 "2.4,3.69,4.98,7.17,10.7,16.29,24.88,38.2",\
 "-0.61,0.68,1.96,4.15,7.68,13.28,21.87,35.19");
        }
      }
    }
    pin("hit_valid") {
      direction : input;
      capacitance : 1.0318;
      rise_capacitance : 1.031493;
      rise_capacitance_range (0.903842, 1.031493);
      fall_capacitance : 1.031834;
      fall_capacitance_range (0.889078, 1.031834);
      max_transition : 319.72043;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_20) {
 values("183.52,182.63,181.76,180.41,178.71,176.61,174.59,173.93",\
 "184.83,183.94,183.07,181.72,180.02,177.92,175.9,175.23",\
 "186.08,185.19,184.32,182.97,181.27,179.17,177.15,176.49",\
 "188.08,187.19,186.32,184.97,183.27,181.17,179.15,178.49",\
 "190.69,189.8,188.93,187.58,185.88,183.78,181.76,181.1",\
 "194.11,193.22,192.35,191,189.3,187.2,185.18,184.52",\
 "197.83,196.95,196.07,194.73,193.02,190.92,188.9,188.24",\
 "201.18,200.29,199.42,198.07,196.37,194.27,192.25,191.59");
        }
        fall_constraint(template_20) {
 values("173.95,172.78,171.61,169.63,166.43,161.37,153.58,141.52",\
 "175.26,174.09,172.92,170.94,167.73,162.68,154.89,142.83",\
 "176.51,175.34,174.17,172.19,168.99,163.93,156.14,144.08",\
 "178.51,177.34,176.17,174.19,170.99,165.93,158.15,146.08",\
 "181.12,179.95,178.78,176.8,173.6,168.54,160.76,148.69",\
 "184.54,183.37,182.2,180.22,177.02,171.96,164.18,152.11",\
 "188.27,187.09,185.92,183.94,180.74,175.68,167.9,155.84",\
 "191.61,190.44,189.27,187.29,184.09,179.03,171.24,159.18");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_20) {
 values("-33.92,-32.95,-31.98,-30.51,-28.63,-26.3,-24.08,-23.35",\
 "-35.11,-34.13,-33.17,-31.69,-29.81,-27.49,-25.27,-24.53",\
 "-36.25,-35.27,-34.31,-32.84,-30.95,-28.63,-26.41,-25.68",\
 "-38.08,-37.1,-36.14,-34.66,-32.78,-30.45,-28.23,-27.5",\
 "-40.44,-39.47,-38.5,-37.03,-35.14,-32.82,-30.6,-29.87",\
 "-43.54,-42.56,-41.6,-40.13,-38.24,-35.92,-33.7,-32.97",\
 "-46.9,-45.93,-44.97,-43.49,-41.61,-39.28,-37.06,-36.33",\
 "-49.92,-48.94,-47.98,-46.51,-44.62,-42.3,-40.08,-39.34");
        }
        fall_constraint(template_20) {
 values("-29.07,-27.77,-26.49,-24.3,-20.77,-15.18,-6.58,6.76",\
 "-30.25,-28.96,-27.68,-25.49,-21.96,-16.36,-7.76,5.57",\
 "-31.39,-30.1,-28.82,-26.63,-23.1,-17.5,-8.91,4.43",\
 "-33.22,-31.93,-30.65,-28.45,-24.93,-19.33,-10.73,2.61",\
 "-35.59,-34.29,-33.01,-30.82,-27.29,-21.7,-13.1,0.24",\
 "-38.68,-37.39,-36.11,-33.92,-30.39,-24.79,-16.2,-2.86",\
 "-42.05,-40.76,-39.47,-37.28,-33.75,-28.16,-19.56,-6.22",\
 "-45.06,-43.77,-42.49,-40.3,-36.77,-31.17,-22.57,-9.24");
        }
      }
    }
    pin("mgmt_clk") {
      direction : input;
      clock : true;
      capacitance : 3.0977;
      rise_capacitance : 3.095227;
      rise_capacitance_range (2.474407, 3.095227);
      fall_capacitance : 3.097747;
      fall_capacitance_range (2.457197, 3.097747);
      max_transition : 319.29431;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_21) {
 values("49.25,49.21,49.14,48.72,47.61,45.44,40.57,30.62");
        }
        fall_constraint(template_21) {
 values("44.83,45.13,45.45,46.27,47.95,50.94,56.93,68.51");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("498.81299");
        }
        fall_constraint(scalar) {
          values("498.81299");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_22) {
 values("111.54,112.79,114,115.95,118.47,121.75,125.32,128.52");
        }
        cell_fall(template_22) {
 values("115.09,116.51,117.92,120.5,124.44,130.36,139.42,153.44");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_22) {
 values("121.47,122.71,123.93,125.86,128.37,131.65,135.21,138.42");
        }
        cell_fall(template_22) {
 values("128.07,129.49,130.89,133.43,137.31,143.13,152.07,165.98");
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
        cell_rise(template_28) {
 values("611.57,628.4,675.41,738.27",\
 "619.43,636.26,683.28,746.14",\
 "623.92,640.75,687.76,750.62",\
 "629.78,646.61,693.63,756.49",\
 "636.16,652.99,700.02,762.86",\
 "641.88,658.71,705.73,768.56");
        }
        rise_transition(template_29) {
 values("4.67,6.39,8.59,13.36,23.49,44.42,86.97,172.46");
        }
        cell_fall(template_30) {
 values("618.34,627.08,676.71,732.76",\
 "626.2,634.95,684.58,740.63",\
 "630.68,639.43,689.06,745.11",\
 "636.55,645.3,694.93,750.98",\
 "642.92,651.67,701.3,757.35",\
 "648.65,657.4,707.02,763.07");
        }
        fall_transition(template_29) {
 values("4.92,6.31,8.19,12.33,21.06,39.14,76.33,151.09");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_28) {
 values("633.4,650.25,697.27,760.1",\
 "641.23,658.06,705.08,767.93",\
 "645.7,662.54,709.56,772.4",\
 "651.56,668.39,715.41,778.27",\
 "657.94,674.78,721.8,784.64",\
 "663.68,680.53,727.54,790.38");
        }
        rise_transition(template_29) {
 values("4.77,6.47,8.66,13.41,23.53,44.46,86.99,172.46");
        }
        cell_fall(template_30) {
 values("640.33,649.08,698.72,754.76",\
 "648.14,656.91,706.54,762.57",\
 "652.63,661.37,711.02,767.05",\
 "658.48,667.24,716.89,772.9",\
 "664.87,673.61,723.26,779.29",\
 "670.59,679.36,729,785.03");
        }
        fall_transition(template_29) {
 values("5.02,6.41,8.26,12.39,21.11,39.18,76.33,151.12");
        }
      }
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 3.4479;
      rise_capacitance : 3.445358;
      rise_capacitance_range (2.824538, 3.445358);
      fall_capacitance : 3.447878;
      fall_capacitance_range (2.807328, 3.447878);
      max_transition : 319.05481;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.4483;
      rise_capacitance : 1.447928;
      rise_capacitance_range (1.320277, 1.447928);
      fall_capacitance : 1.448269;
      fall_capacitance_range (1.305513, 1.448269);
      max_transition : 319.54544;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 1.3914;
      rise_capacitance : 1.391078;
      rise_capacitance_range (1.263427, 1.391078);
      fall_capacitance : 1.391419;
      fall_capacitance_range (1.248663, 1.391419);
      max_transition : 319.65863;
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
