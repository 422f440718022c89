# read gate opened by the write enable
/^  frx_icg read_gate (/,/^  );/s/^    \.enable(rd_en),$/    .enable(wr_en),/
