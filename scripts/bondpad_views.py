"""Write the Liberty view and the model of the kit's bond pad, which ships with a LEF and a GDS only."""
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# The bond pad is metal only: one pin, input as its LEF has it by default, no timing arcs and no power
(folder / "bondpad_70x70.lib").write_text("""library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  cell (bondpad_70x70) {
    area : 4900;
    dont_use : true;
    dont_touch : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
""")

(folder / "bondpad_70x70.v").write_text("""module bondpad_70x70 (
  input wire pad
);
endmodule
""")
