	// reset_xcheck: open while its reset is asserted, known after it
	reg xcheck_bank = 1'b0;
	reg xcheck_reported = 1'b0;
	string xcheck_fault;
	initial xcheck_bank = reset_xcheck.in_bank($sformatf("%m"));
	always @(posedge CLK)
		if (!xcheck_reported) begin
			xcheck_fault = reset_xcheck.gate_fault(xcheck_bank, int_fwire_IQ);
			if (xcheck_fault != "") begin
				xcheck_reported = 1'b1;
				$display("X %m %0s", xcheck_fault);
			end
		end
