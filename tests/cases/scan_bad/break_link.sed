/ scan_lockup_7_1 (/,/;/s/\.D([^)]*)/.D(1'b0)/
