// Post-pass order: the tone k formed from the words read at each of the 33 post-pass entries
module rxfe_fft_order (
  input  logic [5:0] entry,
  output logic [5:0] tone
);

  // The post-pass starts right behind stage 6, so its pairs follow the order in which stage 6
  // writes them: entries 0 to 5 take the even k whose points stage 6 writes first, and entries
  // 6 to 21 take the odd k. Entries 22 to 32 pair the points that share a bank, and entry 22 forms
  // no tone. Entry 32 is the default.
  always_comb begin
    case (entry)
      6'd0: tone = 6'd32;
      6'd1: tone = 6'd4;
      6'd2: tone = 6'd12;
      6'd3: tone = 6'd16;
      6'd4: tone = 6'd20;
      6'd5: tone = 6'd28;
      6'd6: tone = 6'd3;
      6'd7: tone = 6'd29;
      6'd8: tone = 6'd13;
      6'd9: tone = 6'd19;
      6'd10: tone = 6'd11;
      6'd11: tone = 6'd21;
      6'd12: tone = 6'd5;
      6'd13: tone = 6'd27;
      6'd14: tone = 6'd7;
      6'd15: tone = 6'd25;
      6'd16: tone = 6'd9;
      6'd17: tone = 6'd23;
      6'd18: tone = 6'd15;
      6'd19: tone = 6'd17;
      6'd20: tone = 6'd1;
      6'd21: tone = 6'd31;
      6'd22: tone = 6'd0;
      6'd23: tone = 6'd6;
      6'd24: tone = 6'd2;
      6'd25: tone = 6'd10;
      6'd26: tone = 6'd14;
      6'd27: tone = 6'd18;
      6'd28: tone = 6'd22;
      6'd29: tone = 6'd30;
      6'd30: tone = 6'd26;
      6'd31: tone = 6'd24;
      default: tone = 6'd8;
    endcase
  end

endmodule
