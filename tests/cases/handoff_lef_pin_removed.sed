# The LEF abstract without the pin result_tdata[5]
/^  PIN result_tdata\[5\]$/,/^  END result_tdata\[5\]$/d
