instance,pin,from_net,to_net,function
spare_31_inv_0,A,spare_31_tie_0,u_core/u_ingest/s1_word[23],
spare_31_inv_0,Y,,eco_s1_error_n,eco_s1_error_n = ~s1_word[23]
spare_31_nor2_0,A,spare_31_tie_0,eco_s1_error_n,
spare_31_nor2_0,B,spare_31_tie_0,u_core/u_ingest/s1_word[33],
spare_31_nor2_0,Y,,eco_s1_error,s1_error = s1_word[23] & ~s1_word[33]
spare_31_mux2_0,A0,spare_31_tie_0,u_core/u_ingest/s1_word[32],
spare_31_mux2_0,S,spare_31_tie_1,eco_s1_error,
spare_31_mux2_0,X,,eco_s1_type0,s1_type[0] = s1_word[32] & ~s1_error (A1 stays tied low)
spare_31_inv_1,A,spare_31_tie_0,eco_s1_type0,
spare_31_inv_1,Y,,eco_s1_type0_n,eco_s1_type0_n = ~s1_type[0]
_071324_,A,u_core/u_ingest/s1_word[32],eco_s1_type0,
_039260_,B,u_core/u_ingest/s1_word[32],eco_s1_type0,
_037438_,B,_002243_,eco_s1_type0_n,
_038851_,A,_002243_,eco_s1_type0_n,
