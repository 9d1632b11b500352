// Readout requester and dump consumer

`timescale 1ns/1ps

module corr_readout_consumer (
  input  logic         clk,
  output logic         res_req_valid,
  output logic [2:0]   res_req_tile,
  input  logic         res_req_ready,
  input  logic [7:0]   res_pending,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,
  input  logic [2:0]   res_tile,
  input  logic         res_last
);

  import corr_pkg::*;
  import corr_model_pkg::*;
  import corr_bench_pkg::*;

  int     expect_tile [$];
  longint expect_cycle [$];
  word_t  words [$];
  bit     in_dump = 1'b0;
  bit     stalled = 1'b0;
  word_t  stall_data;
  logic [2:0] stall_tile;
  logic   stall_last;
  longint last_word_cycle = -1;
  bit     holding = 1'b0;
  int     hold_tile = 0;
  int     next_scan = 0;
  bit     locked [TILES];
  int     reset_age = 0;
  bit     next_ready = 1'b1;

  initial begin
    res_req_valid = 1'b0;
    res_req_tile = '0;
    res_ready = 1'b1;
    for (int t = 0; t < TILES; t++)
      locked[t] = 1'b0;
  end

  function automatic bit expected(int tile);
    foreach (expect_tile[i])
      if (expect_tile[i] == tile)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (core_in_reset) begin
      // drop the dumps in flight; rst_n clears the synchronizer at once, and the spine's reset flop and the
      // readout's registers take the reset on the next two edges, so the outputs are low from the third edge
      reset_age++;
      if (reset_age > 2 && res_req_ready !== 1'b0)
        fail("res_req_ready is high during core reset");
      if (reset_age > 2 && res_valid !== 1'b0)
        fail("res_valid is high during core reset");
      expect_tile.delete();
      expect_cycle.delete();
      words.delete();
      in_dump = 1'b0;
      stalled = 1'b0;
      for (int t = 0; t < TILES; t++)
        locked[t] = 1'b0;
    end else begin
      reset_age = 0;

      // pending bits stay clear while a requested dump is outstanding
      for (int t = 0; t < TILES; t++)
        if (locked[t] && res_pending[t])
          fail($sformatf("res_pending[%0d] is set while its requested dump is outstanding", t));

      // request acceptance
      if (res_req_valid && res_req_ready) begin
        if (verbose)
          note($sformatf("request for tile %0d accepted, res_pending %b", res_req_tile, res_pending));
        if (res_pending[res_req_tile]) begin
          expect_tile.push_back(int'(res_req_tile));
          expect_cycle.push_back(cycle);
          locked[res_req_tile] = 1'b1;
        end else begin
          empty_requests++;
          note($sformatf("request for tile %0d accepted with nothing pending", res_req_tile));
        end
        holding = 1'b0;
      end

      // result words
      if (res_valid) begin
        if (stalled && (res_data !== stall_data || res_tile !== stall_tile || res_last !== stall_last))
          fail("result word changed while res_ready was low");
        if (expect_tile.size() == 0) begin
          fail($sformatf("result word for tile %0d without an outstanding request", res_tile));
        end else begin
          if (int'(res_tile) != expect_tile[0])
            fail($sformatf("result word for tile %0d, expected tile %0d", res_tile, expect_tile[0]));
          if (!in_dump) begin
            in_dump = 1'b1;
            latencies.push_back(int'(cycle - expect_cycle[0]));
            latency_tiles.push_back(expect_tile[0]);
            if (last_word_cycle >= 0 && expect_cycle[0] <= last_word_cycle)
              back_to_back_gaps.push_back(int'(cycle - last_word_cycle));
          end
          if (res_ready) begin
            int tile;
            tile = expect_tile[0];
            words.push_back(res_data);
            words_accepted[tile]++;
            if (res_last) begin
              check_dump(tile, words);
              words.delete();
              in_dump = 1'b0;
              locked[tile] = 1'b0;
              last_word_cycle = cycle;
              void'(expect_tile.pop_front());
              void'(expect_cycle.pop_front());
            end else if (words.size() > dump_words(8)) begin
              fail($sformatf("tile %0d dump runs past %0d words without res_last", tile, dump_words(8)));
              words.delete();
            end
          end
        end
        stalled = !res_ready;
        stall_data = res_data;
        stall_tile = res_tile;
        stall_last = res_last;
      end else begin
        if (stalled)
          fail("res_valid fell while res_ready was low");
        stalled = 1'b0;
      end
    end

    // next request
    if (!holding && manual_requests.size() > 0) begin
      hold_tile = manual_requests.pop_front();
      holding = 1'b1;
    end else if (!holding && auto_request && !core_in_reset) begin
      for (int k = 0; k < TILES && !holding; k++) begin
        int t;
        t = (next_scan + k) % TILES;
        if (res_pending[t] && !expected(t) && !(res_req_valid && int'(res_req_tile) == t)) begin
          hold_tile = t;
          holding = 1'b1;
          next_scan = (t + 1) % TILES;
        end
      end
    end

    // next ready
    case (ready_mode)
      READY_HIGH: next_ready = 1'b1;
      READY_LOW: next_ready = 1'b0;
      default: next_ready = $urandom_range(99) < ready_percent;
    endcase
  end

  // Drive the port half a cycle ahead of the edge that samples it
  always @(negedge clk) begin
    res_req_valid = holding;
    res_req_tile = 3'(hold_tile);
    res_ready = next_ready;
  end

endmodule
