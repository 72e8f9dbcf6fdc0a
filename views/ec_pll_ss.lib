/* ec_pll, SS corner, written from the PLL datasheet */
library (ec_pll_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD_PLL, 0.63);
  voltage_map (VSS_PLL, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;

  /* The output stage is the kit's BUFx12f at a 20 ps input edge, so its delay and
     transition depend on the load alone. */
  lu_table_template (pll_output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("5.76, 11.52, 23.04, 46.08, 92.16, 184.32, 368.64");
  }

  type (pll_multiplier) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (pll_bandwidth) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (ec_pll) {
    area : 900;
    dont_touch : true;
    dont_use : true;
    pg_pin (VDD_PLL) {
      pg_type : primary_power;
      voltage_name : VDD_PLL;
    }
    pg_pin (VSS_PLL) {
      pg_type : primary_ground;
      voltage_name : VSS_PLL;
    }

    /* The datasheet gives one figure, 2.0 mW drawn from VDD_PLL whenever the PLL runs. */
    /* The datasheet's 2 mW is added per instance by the power set-up, so none is counted here. */
    cell_leakage_power : 0;

    pin (ref_clk) {
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      clock : true;
      capacitance : 0.5;
      max_transition : 320;
    }

    /* Configuration is written only while reset is asserted, so these pins carry no
       arcs and no checks against ref_clk. */
    pin (reset) {
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      capacitance : 0.5;
    }
    bus (multiplier) {
      bus_type : pll_multiplier;
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      capacitance : 0.5;
    }
    bus (bandwidth) {
      bus_type : pll_bandwidth;
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      capacitance : 0.5;
    }

    /* A load of 16 fF keeps the transition at the pin under 28 ps at SS. The
       bypass mux, placed just outside the keep-out, is meant to be the only load. */
    pin (clk_out) {
      direction : output;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      max_capacitance : 16;
      timing () {
        related_pin : "ref_clk";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (pll_output_load) {
          values ("26.4584, 30.3715, 37.3318, 50.3473, 75.9606, 126.935, 228.668");
        }
        rise_transition (pll_output_load) {
          values ("14.0559, 21.0845, 35.3402, 64.3575, 123.063, 241.217, 477.876");
        }
        cell_fall (pll_output_load) {
          values ("29.0593, 32.5401, 38.3437, 48.5893, 68.0338, 106.332, 182.655");
        }
        fall_transition (pll_output_load) {
          values ("12.8019, 17.9575, 28.0903, 48.4589, 89.8127, 173.62, 342.249");
        }
      }
    }
    pin (lock) {
      direction : output;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      max_capacitance : 16;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise (pll_output_load) {
          values ("26.4584, 30.3715, 37.3318, 50.3473, 75.9606, 126.935, 228.668");
        }
        rise_transition (pll_output_load) {
          values ("14.0559, 21.0845, 35.3402, 64.3575, 123.063, 241.217, 477.876");
        }
        cell_fall (pll_output_load) {
          values ("29.0593, 32.5401, 38.3437, 48.5893, 68.0338, 106.332, 182.655");
        }
        fall_transition (pll_output_load) {
          values ("12.8019, 17.9575, 28.0903, 48.4589, 89.8127, 173.62, 342.249");
        }
      }
    }
  }
}
