// Scoreboard: triggers, log entries and the model's self-check
`timescale 1ns / 1ps

package cmc_scoreboard_pkg;
  import cmc_pkg::*;
  import cmc_model_pkg::*;
  import cmc_cache_pkg::*;

  typedef struct {
    longint edge_no;
    bit [7:0] summary;
  } pulse_t;

  class cmc_scoreboard;
    int errors;
    int max_errors = 20;
    pulse_t pulses[$];
    cmc_mismatch expected[$];
    cmc_mismatch log_wait[$];
    intent_t intents[$];
    int latency_min = 8;
    int latency_slack = 700;
    int log_window = 6;
    longint mismatches_checked;
    longint entries_checked;

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %s", text);
    endfunction

    function void note(string text);
      $display("bench: %s", text);
    endfunction

    // Moves the model's new expectations in
    function void collect(cmc_checker_model model, cmc_cache cache);
      while (model.found.size() > 0)
        expected.push_back(model.found.pop_front());
      while (model.to_log.size() > 0)
        log_wait.push_back(model.to_log.pop_front());
      while (cache.intents.size() > 0)
        intents.push_back(cache.intents.pop_front());
    endfunction

    // Every mismatch the model finds was intended by the injector, and the reverse
    function void check_intents();
      intent_t left[$];
      bit used[];
      used = new[expected.size()];
      foreach (intents[i]) begin
        bit found;
        found = 0;
        foreach (expected[j])
          if (!found && !used[j] && expected[j].entry[15:0] == intents[i].stamp && expected[j].mask == intents[i].mask) begin
            used[j] = 1;
            found = 1;
          end
        if (!found)
          fail($sformatf("model: intended %s at stamp %0d, the model finds no such mismatch",
                         class_names(intents[i].mask), intents[i].stamp));
      end
      foreach (expected[j])
        if (!used[j])
          fail($sformatf("model: unintended mismatch %s", expected[j].describe()));
      intents.delete();
    endfunction

    // Pulses against expected mismatches in issue order. Each pulse must be the
    // union of a run of one to five consecutive mismatches, none of them seen
    // earlier than 8 cycles after its record was accepted.
    function void check_triggers(bit allow_tail, string label);
      int n, m;
      bit reach[][];
      int best_k, best_i;
      bit ok;

      n = pulses.size();
      m = expected.size();
      reach = new[n + 1];
      foreach (reach[k])
        reach[k] = new[m + 1];
      reach[0][0] = 1;
      for (int k = 1; k <= n; k++) begin
        for (int i = 1; i <= m; i++) begin
          bit [7:0] union_sum;
          union_sum = 0;
          for (int size = 1; size <= 5 && i - size >= 0; size++) begin
            cmc_mismatch e;
            longint accepted;
            e = expected[i - size];
            accepted = e.item.accept_edge;
            if (accepted < 0)
              break;
            if (pulses[k - 1].edge_no < accepted + latency_min ||
                pulses[k - 1].edge_no > accepted + latency_min + latency_slack)
              break;
            union_sum |= e.summary();
            if (reach[k - 1][i - size] && union_sum == pulses[k - 1].summary) begin
              reach[k][i] = 1;
              break;
            end
          end
        end
      end

      ok = reach[n][m];
      if (allow_tail)
        for (int i = 0; i <= m; i++)
          ok |= reach[n][i];
      mismatches_checked += m;
      if (!ok) begin
        best_k = 0;
        best_i = 0;
        for (int k = 0; k <= n; k++)
          for (int i = 0; i <= m; i++)
            if (reach[k][i]) begin
              best_k = k;
              best_i = i;
            end
        fail($sformatf("%s: %0d trigger pulses do not match %0d expected mismatches; the first %0d pulses match the first %0d",
                       label, n, m, best_k, best_i));
        for (int k = best_k; k < n && k < best_k + 4; k++)
          $display("  pulse at edge %0d summary %08b", pulses[k].edge_no, pulses[k].summary);
        for (int i = best_i; i < m && i < best_i + 6; i++)
          $display("  expected %s summary %08b, accepted at edge %0d", expected[i].describe(),
                   expected[i].summary(), expected[i].item.accept_edge);
      end
      pulses.delete();
      expected.delete();
    endfunction

    // One entry read from the log
    function void log_seen(bit [63:0] entry);
      int limit;
      entries_checked++;
      limit = (log_wait.size() < log_window) ? log_wait.size() : log_window;
      for (int j = 0; j < limit; j++)
        if (log_wait[j].agrees(entry)) begin
          log_wait.delete(j);
          return;
        end
      fail($sformatf("log entry %016h (stamp %0d classes %s) is not among the next expected", entry,
                     entry[15:0], class_names(entry[27:16])));
      if (log_wait.size() > 0)
        $display("  next expected %s", log_wait[0].describe());
    endfunction

    // A pop that may or may not have been performed: drop the oldest
    function void log_skip();
      if (log_wait.size() > 0)
        void'(log_wait.pop_front());
    endfunction
  endclass

endpackage
