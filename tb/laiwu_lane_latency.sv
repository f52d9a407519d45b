// Lookup latency monitor, bound into every laiwu_lane

package laiwu_lane_latency_pkg;
  localparam int LIMIT = 5;

  int monitors = 0;
  longint first_grants = 0;
  longint replay_grants = 0;
  int worst = 0;
  int worst_lane = -1;
  int errors = 0;
  bit reported = 1'b0;
endpackage

// Each request the lane presents is followed until its outcome. Outcomes come
// back in request order, a grant as entry_valid and a loss as its index turning
// pending again, so the monitor pairs them by order alone and not by the lane's
// X2 to X4 track. A granted entry must be in the slot's running sum in the
// next cycle, and for a lookup granted at its first request the cycles from
// the presentation to that cycle are held to LIMIT.
module laiwu_lane_latency #(
  parameter LANE = 0
) (
  input wire        clk,
  input wire        reset,
  input wire        load0,
  input wire        load1,
  input wire        request_valid,
  input wire        request_slot,
  input wire [3:0]  request_k,
  input wire [15:0] pending0,
  input wire [15:0] pending1,
  input wire        entry_valid,
  input wire [15:0] entry,
  input wire [19:0] sum0,
  input wire [19:0] sum1
);
  import laiwu_lane_latency_pkg::*;

  typedef struct {
    bit     slot;
    int     k;
    bit     first;
    longint presented;
  } lookup_t;

  lookup_t     in_flight [$];
  bit [15:0]   requested [2];
  logic [15:0] pending_seen [2];
  bit [1:0]    loaded_seen;
  longint      cycle = 0;

  bit          add_due = 1'b0;
  lookup_t     add_lookup;
  logic [19:0] add_expected;

  initial
    monitors++;

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $display("MISMATCH lookup latency, lane %0d, clk cycle %0d: %s", LANE, cycle, message);
  endfunction

  // one summary for all lanes, from whichever monitor finishes first
  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("lookup latency: %0d cycles at worst (lane %0d) over %0d lookups granted at their first request in %0d lanes, limit %0d; %0d replays granted",
               worst, worst_lane, first_grants, monitors, LIMIT, replay_grants);
      if (first_grants == 0)
        $display("LATENCY FAIL no lookup was granted at its first request");
      else if (errors != 0)
        $display("LATENCY FAIL worst %0d, %0d errors", worst, errors);
      else
        $display("LATENCY PASS worst %0d", worst);
    end
  end

  function automatic string lookup_text(lookup_t lookup);
    return $sformatf("slot %0d index %0d presented in cycle %0d", lookup.slot, lookup.k, lookup.presented);
  endfunction

  // Values sampled at a rising edge are those of the cycle that it ends.
  always @(posedge clk) begin : monitor
    logic [19:0] sum_now;
    logic [15:0] pending_now [2];
    lookup_t     lookup;
    int          latency;
    int          position;

    pending_now[0] = pending0;
    pending_now[1] = pending1;

    if (reset) begin
      in_flight.delete();
      requested[0] = '0;
      requested[1] = '0;
      add_due = 1'b0;
    end else begin
      // the previous cycle's entry in the running sum
      if (add_due) begin
        sum_now = add_lookup.slot ? sum1 : sum0;
        if (sum_now !== add_expected) begin
          report($sformatf("running sum of slot %0d is 0x%05x, expected 0x%05x with the entry of %s",
                           add_lookup.slot, sum_now, add_expected, lookup_text(add_lookup)));
        end else begin
          latency = int'(cycle - add_lookup.presented);
          if (add_lookup.first) begin
            first_grants++;
            if (latency > worst) begin
              worst = latency;
              worst_lane = LANE;
            end
            if (latency > LIMIT)
              report($sformatf("entry in the running sum %0d cycles after the lane presented it (limit %0d), %s",
                               latency, LIMIT, lookup_text(add_lookup)));
          end else begin
            replay_grants++;
          end
        end
        add_due = 1'b0;
      end

      // losses, seen as an index pending again without a load
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 16; k++) begin
          if (pending_now[s][k] && !pending_seen[s][k] && !loaded_seen[s]) begin
            position = -1;
            foreach (in_flight[n])
              if (position < 0 && in_flight[n].slot == 1'(s) && in_flight[n].k == k)
                position = n;
            if (position != 0)
              report($sformatf("slot %0d index %0d pending again, but it is %s", s, k,
                               position < 0 ? "not in flight" : "not the oldest lookup in flight"));
            if (position >= 0)
              in_flight.delete(position);
          end
        end
      end

      // grants
      if (entry_valid) begin
        if (in_flight.size() == 0) begin
          report("entry_valid with no lookup in flight");
        end else begin
          lookup = in_flight.pop_front();
          add_due = 1'b1;
          add_lookup = lookup;
          add_expected = (lookup.slot ? sum1 : sum0) + {{4{entry[15]}}, entry};
        end
      end

      // presentations
      if (request_valid) begin
        lookup.slot = request_slot;
        lookup.k = int'(request_k);
        lookup.first = !requested[request_slot][request_k];
        lookup.presented = cycle;
        in_flight.push_back(lookup);
        requested[request_slot][request_k] = 1'b1;
      end

      if (load0)
        requested[0] = '0;
      if (load1)
        requested[1] = '0;
    end

    pending_seen = pending_now;
    loaded_seen = {load1, load0};
    cycle++;
  end

endmodule

bind laiwu_lane laiwu_lane_latency #(
  .LANE (LANE)
) u_latency (
  .clk           (clk),
  .reset         (reset),
  .load0         (load0),
  .load1         (load1),
  .request_valid (request_valid),
  .request_slot  (request_slot),
  .request_k     (request_k),
  .pending0      (pending0),
  .pending1      (pending1),
  .entry_valid   (entry_valid),
  .entry         (entry),
  .sum0          (sum0),
  .sum1          (sum1)
);
