tb/models/sg13g2_IOPadIOVdd.v
tb/models/sg13g2_IOPadIOVss.v
tb/models/sg13g2_IOPadIn.v
tb/models/sg13g2_IOPadOut16mA.v
tb/models/sg13g2_IOPadVdd.v
tb/models/sg13g2_IOPadVss.v
tb/models/sg13g2_mux2_1.v
tb/models/sg13g2_nor2b_1.v
tb/models/sg13g2_slgcp_1.v
