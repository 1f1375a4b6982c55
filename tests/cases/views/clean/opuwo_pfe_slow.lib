/*
  opuwo_pfe at the slow corner, functional mode (scan_en and test_mode at 0), with core_clk 900.9 ps, mgmt_clk 4000.0 ps.
  Written from the routed block and its extracted parasitics, with the functional constraints
  less their driving cell, so every arc starts at an ideal edge on the block's pin.
  Derates: the checks (setup, hold, pulse width and period) include the block's
  on-chip-variation derates, 5% on cells and wires and 10% on the memories. The delays
  (clock to output and the clock tree paths) include none. The top level derates them with
  its own cell delay derates, and applies no check derate to this cell.
*/
library (opuwo_pfe_slow) {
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.409");
    index_2("0.3361,5.76,46.08,92.16");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3361,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.409");
    index_2("0.3361,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.409");
    index_2("0,5,10,20,40,80,160,319.656");
  }
  lu_table_template(template_6) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.076");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.076");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.076");
    index_2("0,5,10,20,40,80,160,319.769");
  }
  lu_table_template(template_12) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.076");
    index_2("0,5,10,20,40,80,160,319.783");
  }
  lu_table_template(template_20) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.076");
    index_2("0,5,10,20,40,80,160,319.758");
  }
  lu_table_template(template_21) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.409");
  }
  lu_table_template(template_22) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.409");
  }
  lu_table_template(template_28) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.076");
    index_2("0.194,11.52,46.08,92.16");
  }
  lu_table_template(template_29) {
    variable_1 : total_output_net_capacitance;
    index_1("0.194,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_30) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.076");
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
 values("313.52,322.8,383.51,452.56",\
 "319.4,328.68,389.39,458.44",\
 "324.27,333.56,394.27,463.31",\
 "330.57,339.86,400.56,469.61",\
 "338.81,348.1,408.81,477.85",\
 "348.77,358.06,418.77,487.81");
        }
        rise_transition(template_2) {
 values("11.59,14.45,18.42,27.28,46.89,87.36,170.07,336.67");
        }
        cell_fall(template_3) {
 values("308.15,312.58,316.81,324.17,364.64,417.97",\
 "314.03,318.46,322.69,330.05,370.52,423.85",\
 "318.91,323.34,327.56,334.93,375.4,428.73",\
 "325.21,329.63,333.86,341.22,381.69,435.02",\
 "333.45,337.88,342.1,349.47,389.94,443.26",\
 "343.41,347.84,352.06,359.42,399.89,453.22");
        }
        fall_transition(template_2) {
 values("11.46,13.41,16.29,22.77,36.92,66.54,127.85,252.22");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("326.1,335.41,396.12,465.17",\
 "331.98,341.29,402,471.05",\
 "336.84,346.15,406.86,475.91",\
 "343.13,352.44,413.15,482.2",\
 "351.38,360.69,421.4,490.45",\
 "361.36,370.68,431.38,500.43");
        }
        rise_transition(template_2) {
 values("11.8,14.65,18.59,27.45,47,87.46,170.14,336.71");
        }
        cell_fall(template_3) {
 values("320.69,325.12,329.37,336.74,377.24,430.54",\
 "326.56,331,335.24,342.62,383.11,436.41",\
 "331.42,335.86,340.1,347.48,387.97,441.28",\
 "337.72,342.15,346.4,353.77,394.27,447.57",\
 "345.96,350.4,354.64,362.02,402.51,455.82",\
 "355.95,360.39,364.63,372,412.5,465.8");
        }
        fall_transition(template_2) {
 values("11.68,13.63,16.49,22.93,37.07,66.63,127.87,252.25");
        }
      }
    }
    pin("cfg_req") {
      direction : input;
      capacitance : 1.1274;
      rise_capacitance : 1.126887;
      rise_capacitance_range (0.980895, 1.126887);
      fall_capacitance : 1.127381;
      fall_capacitance_range (0.968383, 1.127381);
      max_transition : 319.65646;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("121.88,120.83,119.77,117.68,114.7,110.84,106.01,101.07",\
 "123.38,122.32,121.26,119.18,116.19,112.33,107.5,102.56",\
 "124.88,123.83,122.77,120.68,117.7,113.84,109.01,104.07",\
 "128.05,126.99,125.94,123.85,120.87,117.01,112.18,107.24",\
 "133.16,132.1,131.04,128.96,125.97,122.11,117.28,112.34",\
 "139.76,138.71,137.65,135.57,132.58,128.72,123.89,118.95",\
 "148.43,147.37,146.31,144.23,141.24,137.38,132.55,127.61",\
 "158.91,157.85,156.8,154.71,151.73,147.86,143.03,138.09");
        }
        fall_constraint(template_4) {
 values("127.69,126.61,125.51,122.93,118.43,111.69,100.96,84.58",\
 "129.18,128.1,127,124.42,119.93,113.18,102.46,86.08",\
 "130.69,129.61,128.51,125.93,121.43,114.69,103.96,87.58",\
 "133.86,132.77,131.68,129.1,124.6,117.85,107.13,90.75",\
 "138.96,137.88,136.78,134.2,129.71,122.96,112.24,95.86",\
 "145.57,144.49,143.39,140.81,136.31,129.57,118.84,102.46",\
 "154.23,153.15,152.05,149.47,144.98,138.23,127.5,111.12",\
 "164.71,163.63,162.53,159.95,155.46,148.71,137.99,121.61");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("-72.79,-71.63,-70.46,-68.16,-64.87,-60.6,-55.26,-49.79",\
 "-74.14,-72.98,-71.81,-69.51,-66.22,-61.95,-56.61,-51.14",\
 "-75.5,-74.34,-73.17,-70.87,-67.58,-63.31,-57.97,-52.5",\
 "-78.38,-77.21,-76.05,-73.75,-70.45,-66.19,-60.84,-55.38",\
 "-83.01,-81.85,-80.68,-78.38,-75.09,-70.82,-65.48,-60.01",\
 "-88.99,-87.83,-86.66,-84.36,-81.07,-76.8,-71.46,-65.99",\
 "-96.82,-95.66,-94.49,-92.19,-88.9,-84.63,-79.29,-73.82",\
 "-106.29,-105.12,-103.95,-101.65,-98.36,-94.09,-88.75,-83.28");
        }
        fall_constraint(template_4) {
 values("-69.73,-68.53,-67.32,-64.47,-59.5,-52.04,-40.18,-22.05",\
 "-71.08,-69.88,-68.67,-65.82,-60.85,-53.39,-41.53,-23.4",\
 "-72.44,-71.24,-70.03,-67.18,-62.21,-54.75,-42.89,-24.76",\
 "-75.32,-74.12,-72.9,-70.06,-65.09,-57.63,-45.76,-27.63",\
 "-79.95,-78.75,-77.53,-74.69,-69.72,-62.26,-50.4,-32.27",\
 "-85.93,-84.73,-83.52,-80.67,-75.7,-68.24,-56.38,-38.25",\
 "-93.76,-92.56,-91.35,-88.5,-83.53,-76.07,-64.21,-46.08",\
 "-103.22,-102.02,-100.81,-97.96,-92.99,-85.53,-73.67,-55.54");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.8189;
      rise_capacitance : 2.817377;
      rise_capacitance_range (2.206287, 2.817377);
      fall_capacitance : 2.818897;
      fall_capacitance_range (2.186147, 2.818897);
      max_transition : 319.07620;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_6) {
 values("110.75,110.93,111.09,111.18,110.8,109.49,106.87,101.26");
        }
        fall_constraint(template_6) {
 values("126.27,126.38,126.52,127.02,128.36,130.98,135.43,143.5");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("914.60242");
        }
        fall_constraint(scalar) {
          values("914.60242");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_7) {
 values("276.55,277.97,279.41,282.42,287.27,293.54,301.75,311.65");
        }
        cell_fall(template_7) {
 values("287.73,289.12,290.54,293.76,299.5,307.81,319.64,336.53");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_7) {
 values("367.62,369.05,370.49,373.49,378.32,384.58,392.8,402.73");
        }
        cell_fall(template_7) {
 values("395.77,397.16,398.59,401.79,407.45,415.63,427.29,443.94");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 1.0372;
      rise_capacitance : 1.036685;
      rise_capacitance_range (0.890693, 1.036685);
      fall_capacitance : 1.037179;
      fall_capacitance_range (0.878181, 1.037179);
      max_transition : 319.76920;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("-275.28,-274.12,-272.96,-270.69,-267.49,-263.39,-258.44,-253.64",\
 "-276.63,-275.47,-274.31,-272.04,-268.84,-264.74,-259.8,-254.99",\
 "-278,-276.84,-275.68,-273.41,-270.21,-266.11,-261.16,-256.36",\
 "-280.86,-279.7,-278.54,-276.27,-273.07,-268.97,-264.02,-259.22",\
 "-285.47,-284.31,-283.15,-280.88,-277.68,-273.58,-268.63,-263.83",\
 "-291.42,-290.26,-289.1,-286.83,-283.63,-279.53,-274.59,-269.78",\
 "-299.22,-298.06,-296.9,-294.63,-291.43,-287.33,-282.38,-277.58",\
 "-308.63,-307.47,-306.31,-304.04,-300.84,-296.74,-291.8,-286.99");
        }
        fall_constraint(template_8) {
 values("-283.54,-282.36,-281.17,-278.39,-273.73,-266.85,-256.05,-239.88",\
 "-284.89,-283.71,-282.52,-279.74,-275.08,-268.2,-257.41,-241.23",\
 "-286.26,-285.08,-283.88,-281.11,-276.45,-269.56,-258.77,-242.59",\
 "-289.12,-287.94,-286.74,-283.97,-279.31,-272.42,-261.63,-245.45",\
 "-293.73,-292.54,-291.35,-288.58,-283.92,-277.03,-266.24,-250.06",\
 "-299.68,-298.5,-297.31,-294.53,-289.87,-282.99,-272.2,-256.02",\
 "-307.48,-306.3,-305.11,-302.33,-297.67,-290.79,-279.99,-263.82",\
 "-316.89,-315.71,-314.52,-311.74,-307.08,-300.2,-289.41,-273.23");
        }
      }
    }
    pin("desc_valid") {
      direction : input;
      capacitance : 0.9057;
      rise_capacitance : 0.905247;
      rise_capacitance_range (0.759255, 0.905247);
      fall_capacitance : 0.905741;
      fall_capacitance_range (0.746743, 0.905741);
      max_transition : 319.78275;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_12) {
 values("263.02,261.9,260.78,258.54,255.51,251.59,247.21,243.14",\
 "264.52,263.4,262.28,260.03,257,253.08,248.7,244.63",\
 "266.03,264.91,263.79,261.55,258.52,254.6,250.21,246.15",\
 "269.18,268.06,266.94,264.69,261.67,257.74,253.36,249.3",\
 "274.25,273.13,272.01,269.77,266.74,262.82,258.44,254.37",\
 "280.83,279.71,278.59,276.34,273.32,269.39,265.01,260.95",\
 "289.45,288.33,287.21,284.97,281.94,278.02,273.64,269.57",\
 "299.88,298.76,297.64,295.39,292.37,288.45,284.06,280");
        }
        fall_constraint(template_12) {
 values("246.83,245.72,244.59,241.9,237.58,231,220.89,205.53",\
 "248.33,247.21,246.09,243.4,239.07,232.5,222.39,207.03",\
 "249.84,248.73,247.6,244.91,240.59,234.01,223.9,208.54",\
 "252.99,251.87,250.75,248.06,243.73,237.16,227.05,211.69",\
 "258.06,256.95,255.82,253.13,248.81,242.23,232.12,216.76",\
 "264.64,263.52,262.4,259.71,255.38,248.81,238.7,223.34",\
 "273.26,272.15,271.02,268.33,264.01,257.43,247.32,231.96",\
 "283.69,282.58,281.45,278.76,274.43,267.86,257.75,242.39");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_12) {
 values("59.91,61.14,62.37,64.84,68.19,72.5,77.36,81.87",\
 "58.56,59.79,61.02,63.49,66.84,71.15,76.01,80.52",\
 "57.19,58.42,59.66,62.13,65.47,69.79,74.65,79.15",\
 "54.33,55.56,56.8,59.27,62.61,66.93,71.79,76.29",\
 "49.72,50.95,52.19,54.66,58,62.32,67.18,71.68",\
 "43.77,45,46.23,48.7,52.05,56.36,61.22,65.73",\
 "35.97,37.2,38.43,40.9,44.25,48.57,53.42,57.93",\
 "26.56,27.79,29.02,31.49,34.84,39.15,44.01,48.52");
        }
        fall_constraint(template_12) {
 values("55.39,56.62,57.86,60.83,65.63,72.9,84.1,101.06",\
 "54.04,55.27,56.51,59.48,64.27,71.55,82.75,99.71",\
 "52.67,53.9,55.15,58.11,62.91,70.18,81.38,98.35",\
 "49.81,51.04,52.29,55.25,60.05,67.32,78.52,95.49",\
 "45.2,46.43,47.68,50.64,55.44,62.71,73.91,90.88",\
 "39.25,40.48,41.72,44.69,49.48,56.76,67.96,84.92",\
 "31.45,32.68,33.92,36.89,41.69,48.96,60.16,77.12",\
 "22.04,23.27,24.51,27.48,32.27,39.55,50.75,67.71");
        }
      }
    }
    pin("hit_valid") {
      direction : input;
      capacitance : 0.9089;
      rise_capacitance : 0.908434;
      rise_capacitance_range (0.762442, 0.908434);
      fall_capacitance : 0.908928;
      fall_capacitance_range (0.749930, 0.908928);
      max_transition : 319.75803;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_20) {
 values("275.77,274.65,273.53,271.29,268.27,264.34,259.96,255.87",\
 "277.27,276.15,275.03,272.79,269.76,265.84,261.45,257.36",\
 "278.78,277.66,276.54,274.3,271.27,267.35,262.96,258.87",\
 "281.93,280.81,279.69,277.45,274.42,270.5,266.11,262.02",\
 "287,285.88,284.76,282.52,279.49,275.57,271.19,267.1",\
 "293.58,292.46,291.34,289.1,286.07,282.15,277.76,273.67",\
 "302.2,301.08,299.96,297.72,294.69,290.77,286.39,282.3",\
 "312.63,311.51,310.39,308.15,305.12,301.2,296.81,292.72");
        }
        fall_constraint(template_20) {
 values("259.57,258.45,257.33,254.64,250.31,243.73,233.61,218.24",\
 "261.06,259.95,258.82,256.13,251.81,245.23,235.11,219.74",\
 "262.58,261.46,260.33,257.65,253.32,246.74,236.62,221.25",\
 "265.72,264.61,263.48,260.79,256.47,249.89,239.77,224.4",\
 "270.8,269.68,268.56,265.87,261.54,254.96,244.84,229.47",\
 "277.37,276.26,275.13,272.44,268.12,261.54,251.42,236.05",\
 "286,284.88,283.76,281.07,276.74,270.16,260.04,244.67",\
 "296.42,295.31,294.18,291.5,287.17,280.59,270.47,255.1");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_20) {
 values("-10.64,-9.41,-8.18,-5.71,-2.36,1.95,6.81,11.31",\
 "-11.99,-10.76,-9.53,-7.06,-3.72,0.6,5.46,9.96",\
 "-13.36,-12.13,-10.89,-8.42,-5.08,-0.77,4.09,8.6",\
 "-16.22,-14.99,-13.75,-11.28,-7.94,-3.63,1.23,5.74",\
 "-20.83,-19.59,-18.36,-15.89,-12.55,-8.24,-3.37,1.13",\
 "-26.78,-25.55,-24.32,-21.85,-18.51,-14.19,-9.33,-4.83",\
 "-34.58,-33.35,-32.12,-29.65,-26.3,-21.99,-17.13,-12.62",\
 "-43.99,-42.76,-41.53,-39.06,-35.72,-31.4,-26.54,-22.04");
        }
        fall_constraint(template_20) {
 values("5.29,6.52,7.77,10.73,15.52,22.8,34,50.97",\
 "3.94,5.17,6.41,9.38,14.17,21.45,32.65,49.62",\
 "2.57,3.8,5.05,8.01,12.81,20.08,31.29,48.26",\
 "-0.29,0.94,2.19,5.15,9.95,17.22,28.43,45.4",\
 "-4.9,-3.67,-2.42,0.54,5.34,12.61,23.82,40.79",\
 "-10.85,-9.62,-8.38,-5.41,-0.62,6.66,17.86,34.83",\
 "-18.65,-17.42,-16.17,-13.21,-8.42,-1.14,10.06,27.03",\
 "-28.06,-26.83,-25.59,-22.62,-17.83,-10.55,0.65,17.62");
        }
      }
    }
    pin("mgmt_clk") {
      direction : input;
      clock : true;
      capacitance : 2.6407;
      rise_capacitance : 2.639177;
      rise_capacitance_range (2.028087, 2.639177);
      fall_capacitance : 2.640697;
      fall_capacitance_range (2.007947, 2.640697);
      max_transition : 319.40875;
      timing() {
        related_pin : "mgmt_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_21) {
 values("83.36,83.53,83.7,83.81,83.43,82.11,79.49,73.88");
        }
        fall_constraint(template_21) {
 values("80.58,80.69,80.82,81.31,82.66,85.29,89.73,97.8");
        }
      }
      timing() {
        related_pin : "mgmt_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("774.24463");
        }
        fall_constraint(scalar) {
          values("774.24463");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_22) {
 values("176.09,177.51,178.95,181.97,186.85,193.14,201.39,211.35");
        }
        cell_fall(template_22) {
 values("185.83,187.22,188.63,191.85,197.62,205.97,217.85,234.79");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_22) {
 values("193.31,194.74,196.17,199.19,204.05,210.34,218.59,228.57");
        }
        cell_fall(template_22) {
 values("209.98,211.37,212.79,216,221.69,229.89,241.58,258.28");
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
 values("585.44,603.64,655.38,724.35",\
 "596.16,614.37,666.1,735.08",\
 "602.43,620.64,672.37,741.35",\
 "610.64,628.84,680.58,749.55",\
 "620.54,638.75,690.49,759.46");
        }
        rise_transition(template_29) {
 values("8.9,12.24,16.45,25.71,45.49,86.35,169.23,335.73");
        }
        cell_fall(template_30) {
 values("587.55,596.16,643.58,696.96",\
 "598.27,606.88,654.3,707.68",\
 "604.54,613.15,660.57,713.95",\
 "612.75,621.36,668.78,722.16",\
 "622.65,631.27,678.69,732.07");
        }
        fall_transition(template_29) {
 values("9.23,11.57,14.64,21.32,35.59,65.55,127.16,251.44");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_28) {
 values("608.02,626.23,677.97,746.93",\
 "618.71,636.92,688.66,757.62",\
 "624.98,643.18,694.93,763.89",\
 "633.19,651.4,703.14,772.1",\
 "643.12,661.33,713.07,782.03");
        }
        rise_transition(template_29) {
 values("9.12,12.45,16.64,25.85,45.61,86.42,169.26,335.74");
        }
        cell_fall(template_30) {
 values("610.1,618.76,666.17,719.54",\
 "620.8,629.45,676.86,730.24",\
 "627.06,635.72,683.13,736.5",\
 "635.27,643.93,691.34,744.72",\
 "645.2,653.86,701.27,754.65");
        }
        fall_transition(template_29) {
 values("9.5,11.81,14.84,21.49,35.69,65.6,127.18,251.44");
        }
      }
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 2.9908;
      rise_capacitance : 2.989308;
      rise_capacitance_range (2.378217, 2.989308);
      fall_capacitance : 2.990828;
      fall_capacitance_range (2.358078, 2.990828);
      max_transition : 319.20322;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.3254;
      rise_capacitance : 1.324869;
      rise_capacitance_range (1.178877, 1.324869);
      fall_capacitance : 1.325363;
      fall_capacitance_range (1.166365, 1.325363);
      max_transition : 319.59598;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 1.2685;
      rise_capacitance : 1.268019;
      rise_capacitance_range (1.122027, 1.268019);
      fall_capacitance : 1.268513;
      fall_capacitance_range (1.109515, 1.268513);
      max_transition : 319.70129;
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
