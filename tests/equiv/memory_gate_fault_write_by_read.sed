# write gate opened by the read enable
/^  frx_icg write_gate (/,/^  );/s/^    \.enable(wr_en),$/    .enable(rd_en),/
