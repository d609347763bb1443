module rsmp_bin_mapper
  import rsmp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [4:0]  bin_index,
  input  logic [27:0] bin_data0,
  input  logic [27:0] bin_data1,
  input  logic [1:0]  bin_ratio,
  input  logic [63:0] bin_mask,
  input  logic [15:0] bin_slope,
  input  logic [6:0]  bin_steps,
  input  logic        bin_lead,
  output logic        map_valid,
  output logic        map_first,
  output logic        map_last,
  output logic [4:0]  map_index,
  output logic [27:0] map_data0,
  output logic [27:0] map_data1,
  output logic [1:0]  map_ratio,
  output logic [15:0] map_slope,
  output logic [6:0]  map_steps,
  output logic        map_lead,
  output logic        busy
);

  function automatic logic [5:0] half_inverse(input logic [1:0] ratio);
    case (ratio)
      RATIO_2_3: return 6'(inverse_points(RATIO_2_3) / 2);
      RATIO_1: return 6'(inverse_points(RATIO_1) / 2);
      default: return 6'(inverse_points(RATIO_4_3) / 2);
    endcase
  endfunction

  // write side
  logic        writing;
  logic        write_pair;
  logic [1:0]  write_ratio;
  logic [63:0] write_mask;
  logic [15:0] write_slope;
  logic [6:0]  write_steps;
  logic        write_lead;
  logic        block_end;

  assign block_end = bin_valid && bin_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing <= 1'b0;
      write_pair <= 1'b0;
      write_ratio <= RATIO_4_3;
      write_mask <= '1;
      write_slope <= 16'd0;
      write_steps <= 7'd1;
      write_lead <= 1'b1;
    end else begin
      if (block_end) begin
        writing <= 1'b0;
        write_pair <= !write_pair;
      end else if (bin_valid && bin_first) begin
        writing <= 1'b1;
      end
      if (bin_valid && bin_first) begin
        write_ratio <= bin_ratio;
        write_mask <= bin_mask;
        write_slope <= bin_slope;
        write_steps <= bin_steps;
        write_lead <= bin_lead;
      end
    end
  end

  // read side
  logic        reading;
  logic [4:0]  read_bin;
  logic [4:0]  read_last;
  logic [6:0]  negative_address;
  logic [5:0]  negative_bin;
  logic        read_pair;
  logic [1:0]  read_ratio;
  logic [63:0] read_mask;
  logic        read_positive;
  logic        read_negative;

  // bins with |f| of N/2 or more and masked bins are left unread and forced to zero
  assign read_positive = reading && (read_bin < 5'(HALF_POINTS)) && read_mask[{1'b0, read_bin}];
  assign read_negative = reading && !negative_address[6] && (negative_address != 7'd0) && read_mask[negative_bin];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_bin <= 5'd0;
      read_last <= 5'd0;
      negative_address <= 7'd0;
      negative_bin <= 6'd0;
      read_pair <= 1'b0;
      read_ratio <= RATIO_4_3;
      read_mask <= '1;
      map_slope <= 16'd0;
      map_steps <= 7'd1;
      map_lead <= 1'b1;
    end else begin
      if (block_end) begin
        reading <= 1'b1;
        read_bin <= 5'd0;
        read_last <= 5'(half_inverse(write_ratio) - 6'd1);
        negative_address <= 7'(HALF_POINTS) - {1'b0, half_inverse(write_ratio)};
        negative_bin <= half_inverse(write_ratio);
        read_pair <= write_pair;
        read_ratio <= write_ratio;
        read_mask <= write_mask;
        map_slope <= write_slope;
        map_steps <= write_steps;
        map_lead <= write_lead;
      end else if (reading) begin
        reading <= (read_bin != read_last);
        read_bin <= read_bin + 5'd1;
        negative_address <= negative_address + 7'd1;
        negative_bin <= negative_bin + 6'd1;
      end
    end
  end

  assign map_ratio = read_ratio;

  // bin buffers: macro 2*pair for the positive half, 2*pair+1 for the negative half
  logic [4*28-1:0] ram_rdata;
  logic [3:0]      ram_write;
  logic [3:0]      ram_read;

  assign ram_write = {{2{bin_valid && write_pair}}, {2{bin_valid && !write_pair}}};
  assign ram_read = {read_negative && read_pair, read_positive && read_pair, read_negative && !read_pair, read_positive && !read_pair};

  for (genvar macro = 0; macro < 4; macro++) begin : g_buffer
    logic [27:0] rdata;

    assign ram_rdata[28*macro +: 28] = rdata;

    rsmp_sram_64x28 u_sram (
      .clk(clk),
      .ce(ram_write[macro] || ram_read[macro]),
      .we(ram_write[macro]),
      .addr(ram_write[macro] ? {1'b0, bin_index} : (macro % 2 == 0) ? {1'b0, read_bin} : negative_address[5:0]),
      .wdata((macro % 2 == 0) ? bin_data0 : bin_data1),
      .rdata(rdata)
    );

    always @(posedge clk) begin
      if (reset_n) begin
        assert (!(ram_write[macro] && ram_read[macro]));
      end
    end
  end

  // map stream, read data straight from the macros
  logic output_pair;
  logic output_positive;
  logic output_negative;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map_valid <= 1'b0;
      map_first <= 1'b0;
      map_last <= 1'b0;
      map_index <= 5'd0;
      output_pair <= 1'b0;
      output_positive <= 1'b0;
      output_negative <= 1'b0;
    end else begin
      map_valid <= reading;
      map_first <= reading && (read_bin == 5'd0);
      map_last <= reading && (read_bin == read_last);
      map_index <= read_bin;
      output_pair <= read_pair;
      output_positive <= read_positive;
      output_negative <= read_negative;
    end
  end

  assign map_data0 = !output_positive ? 28'd0 : output_pair ? ram_rdata[28*2 +: 28] : ram_rdata[0 +: 28];
  assign map_data1 = !output_negative ? 28'd0 : output_pair ? ram_rdata[28*3 +: 28] : ram_rdata[28 +: 28];

  assign busy = writing || reading || map_valid;

endmodule
