// Crossbar from the engines' dec_ ports to the four reorder banks.
// Each engine's words pass a skid buffer at its pins and a second one in the middle of the channel,
// so dec_ready and every handshake across the channel come from registers. Slot r lies in bank
// r mod 4 at row r div 4, and each bank's write port serves the engines round-robin from a
// register placed towards the bank.
module bchd_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0]       dec_valid,
  output logic [3:0]       dec_ready,
  input  logic [3:0][31:0] dec_data,
  input  logic [3:0][3:0]  dec_slot,
  input  logic [3:0][6:0]  dec_index,
  output logic [3:0]       bank_write_enable,
  output logic [3:0][8:0]  bank_write_address,
  output logic [3:0][31:0] bank_write_data
);

  logic [3:0]       near_valid;
  logic [3:0]       near_ready;
  logic [42:0]      near_word [4];
  logic [3:0]       central_valid;
  logic [3:0]       central_ready;
  logic [42:0]      central_word [4];
  logic [42:0]      selected_word [4];
  logic [3:0]       request [4];
  logic [3:0]       grant [4];
  logic [3:0]       granted;
  logic [1:0]       granted_engine [4];
  logic [1:0]       pointer [4];
  logic [1:0]       rank [4];
  logic [3:0]       bank_clk;

  // Skid buffers at the engines and in the channel
  for (genvar e = 0; e < 4; e++) begin : lane
    bchd_skid #(
      .WIDTH(43)
    ) u_near (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .in_valid (dec_valid[e]),
      .in_ready (dec_ready[e]),
      .in_data  ({dec_slot[e], dec_index[e], dec_data[e]}),
      .out_valid(near_valid[e]),
      .out_ready(near_ready[e]),
      .out_data (near_word[e])
    );

    bchd_skid #(
      .WIDTH(43)
    ) u_central (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .in_valid (near_valid[e]),
      .in_ready (near_ready[e]),
      .in_data  (near_word[e]),
      .out_valid(central_valid[e]),
      .out_ready(central_ready[e]),
      .out_data (central_word[e])
    );

    assign central_ready[e] = grant[0][e] || grant[1][e] || grant[2][e] || grant[3][e];
  end

  // Round-robin at each bank's write port
  always_comb
    for (int b = 0; b < 4; b++)
      for (int e = 0; e < 4; e++)
        request[b][e] = central_valid[e] && central_word[e][40:39] == 2'(b);

  // An engine wins when no engine ahead of it in the rotation asks for the bank. The one-hot grant
  // then selects the word by an AND-OR, which keeps this path short.
  always_comb
    for (int b = 0; b < 4; b++) begin
      selected_word[b] = '0;
      granted_engine[b] = 2'd0;
      for (int e = 0; e < 4; e++)
        rank[e] = 2'(e) - pointer[b];
      for (int e = 0; e < 4; e++) begin
        grant[b][e] = request[b][e];
        for (int f = 0; f < 4; f++)
          if (request[b][f] && rank[f] < rank[e])
            grant[b][e] = 1'b0;
        if (grant[b][e]) begin
          selected_word[b] = selected_word[b] | central_word[e];
          granted_engine[b] = 2'(e);
        end
      end
      granted[b] = |request[b];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int b = 0; b < 4; b++)
        pointer[b] <= 2'd0;
      bank_write_enable <= '0;
    end else begin
      bank_write_enable <= granted;
      for (int b = 0; b < 4; b++)
        if (granted[b])
          pointer[b] <= granted_engine[b] + 2'd1;
    end

  // Bank write registers
  for (genvar b = 0; b < 4; b++) begin : bank
    clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (granted[b]),
      .test_enable(test_mode),
      .gated_clk  (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      bank_write_address[b] <= {selected_word[b][42:41], selected_word[b][38:32]};
      bank_write_data[b] <= selected_word[b][31:0];
    end
  end

endmodule
