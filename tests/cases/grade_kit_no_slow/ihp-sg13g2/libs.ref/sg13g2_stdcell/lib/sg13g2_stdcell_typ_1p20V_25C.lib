library (sg13g2_stdcell_typ_1p20V_25C) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  default_max_fanout : 8;
  default_max_transition : 2.5074;
}
