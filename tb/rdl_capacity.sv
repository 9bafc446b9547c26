// Loads of random instruments through the reference model's placement and relocation.
module rdl_capacity;
  import rdl_pkg::*;
  import rdl_model_pkg::*;

  // SETTINGS
  // Rounds run only while an insert waits under rule 4, as in the bench's load
  // test with lookups disabled. The cycle estimate takes the engine's rates: an
  // update every 4 cycles, and a round every 13 while an insert waits.
  int unsigned seed = 1;
  int          loads = 10000;
  int          ids_per_load = 950;
  int          target_per_mille = 1;    // most failed loads allowed, per 1,000
  real         insert_cycles = 4.0;
  real         round_cycles = 13.0;
  bit          each = 1'b0;
  string       ids_file = "";
  logic [31:0] file_ids [$];

  initial begin
    rdl_model model;
    longint   failed_loads = 0;
    longint   refused = 0;
    longint   inserts = 0;
    longint   rounds_total = 0;
    real      cycles_total = 0.0;
    real      cycles_most = 0.0;
    int       rounds_most = 0;
    int       chain_most = 0;
    longint   chain_bins [8];             // longest chain of a load: under 8, 16, ... 512, and more

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("loads=%d", loads));
    void'($value$plusargs("ids=%d", ids_per_load));
    void'($value$plusargs("target_per_mille=%d", target_per_mille));
    each = $test$plusargs("each");

    // IDS OF ONE BENCH RUN
    // One hexadecimal ID a line, loaded under the H3 matrices' reset values.
    if ($value$plusargs("ids_file=%s", ids_file)) begin
      int          stream;
      logic [31:0] value;
      stream = $fopen(ids_file, "r");
      if (stream == 0) begin
        $fatal(1, "capacity: cannot read %s", ids_file);
      end
      while ($fscanf(stream, "%h", value) == 1) begin
        file_ids.push_back(value);
      end
      $fclose(stream);
      if (file_ids.size() == 0) begin
        $fatal(1, "capacity: no ID in %s", ids_file);
      end
      loads = 1;
      ids_per_load = file_ids.size();
    end
    $display("capacity: WAYS %0d, stash %0d, round limit %0d, %0d loads of %0d IDs, seed %0d%s",
             WAYS, STASH_SLOTS, ROUND_LIMIT, loads, ids_per_load, seed,
             ids_file != "" ? {", the IDs of ", ids_file} : "");
    foreach (chain_bins[bin]) begin
      chain_bins[bin] = 0;
    end

    // LOADS
    // Load k of a run takes the seed plus k, so one load repeats alone.
    model = new();
    for (int load = 0; load < loads; load++) begin
      logic [31:0] tried [logic [31:0]];
      int          load_refused;
      int          load_rounds;
      int          load_rounds_most;
      int          load_chain;
      real         load_cycles;
      int          bin;

      model.reset();
      tried.delete();
      if (ids_file == "") begin
        process::self().srandom(seed + load);
        for (int way = 0; way < WAYS; way++) begin
          for (int word = 0; word < 8; word++) begin
            model.write_register(REG_H3_BASE + 10'(8 * way + word), $urandom);
          end
        end
      end
      load_refused = 0;
      load_rounds = 0;
      load_rounds_most = 0;
      load_chain = 0;
      while (tried.num() < ids_per_load) begin
        logic [31:0] id;
        result_t     result;
        id = (ids_file != "") ? file_ids[tried.num()] : $urandom;
        if (id == 0 || tried.exists(id)) begin
          continue;
        end
        tried[id] = id;
        result = model.apply_update(make_update(make_entry(id, 32'd10, 32'd90, 16'd9, 3'd0, 3'd0, 9'd1, 1'b1),
                                                OP_ENTRY_WRITE, 28'(inserts)));
        inserts++;
        load_rounds += model.rounds_run;
        load_rounds_most = (model.rounds_run > load_rounds_most) ? model.rounds_run : load_rounds_most;
        for (int slot = 0; slot < STASH_SLOTS; slot++) begin
          load_chain = (model.stash_rounds[slot] > load_chain) ? model.stash_rounds[slot] : load_chain;
        end
        if (result == RESULT_TABLE_FULL) begin
          load_refused++;
        end else if (result != RESULT_INSERTED) begin
          $error("capacity: insert of %h gave result %0d", id, result);
        end
      end
      if (model.listed_count() != ids_per_load - load_refused) begin
        $error("capacity: load %0d lists %0d instruments after %0d inserts and %0d refusals", load,
               model.listed_count(), ids_per_load, load_refused);
      end

      // FIGURES OF THE LOAD
      load_cycles = ids_per_load * insert_cycles + load_rounds * round_cycles;
      failed_loads += (load_refused > 0) ? 1 : 0;
      refused += load_refused;
      rounds_total += load_rounds;
      cycles_total += load_cycles;
      cycles_most = (load_cycles > cycles_most) ? load_cycles : cycles_most;
      rounds_most = (load_rounds_most > rounds_most) ? load_rounds_most : rounds_most;
      chain_most = (load_chain > chain_most) ? load_chain : chain_most;
      bin = 0;
      while (bin < 7 && load_chain >= (8 << bin)) begin
        bin++;
      end
      chain_bins[bin]++;
      if (each || load_refused > 0) begin
        $display("load %0d seed %0d: %0d refused, %0d rounds, at most %0d for one insert, longest chain %0d, about %0.0f cycles",
                 load, seed + load, load_refused, load_rounds, load_rounds_most, load_chain, load_cycles);
      end
    end

    // SUMMARY
    $display("capacity: %0d of %0d loads failed (%0.2f%%), %0d inserts refused of %0d", failed_loads, loads,
             100.0 * failed_loads / loads, refused, inserts);
    $display("capacity: %0.3f rounds per insert, at most %0d for one insert, longest chain %0d rounds",
             real'(rounds_total) / inserts, rounds_most, chain_most);
    $display("capacity: loads by longest chain, under 8, 16, 32, 64, 128, 256, 512 rounds and more: %0d %0d %0d %0d %0d %0d %0d %0d",
             chain_bins[0], chain_bins[1], chain_bins[2], chain_bins[3], chain_bins[4], chain_bins[5], chain_bins[6],
             chain_bins[7]);
    $display("capacity: a load takes about %0.0f cycles on average and %0.0f at most with lookups disabled",
             cycles_total / loads, cycles_most);
    if (failed_loads * 1000 <= longint'(loads) * target_per_mille) begin
      $display("CAPACITY PASS: at most %0d failed loads in 1,000", target_per_mille);
    end else begin
      $display("CAPACITY FAIL: more than %0d failed loads in 1,000", target_per_mille);
    end
    $finish;
  end
endmodule
