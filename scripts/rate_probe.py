#!/usr/bin/env python3
"""Fabric request rate under barrier-heavy traffic: a probe beside the bench, not part of it.

  rate_probe.py patch BENCH OUT      write a copy of the top's bench with the probe run added
  rate_probe.py run BINARY DIR       run every probe workload and seed, print and write DIR/rate_probe.tsv

The probe run fills every slice with the same kind of traffic and counts fabric requests over
1,500 cycles from cycle 150 on, while every slice still has descriptors waiting, as the bench's
workload run does. In that window it also counts, over both channels, the cycles in which a
channel sent nothing although it held a credit, and the cycles in which neither channel sent a
request although both held one. Each run ends with the bench's own drain and scoreboard
checks, and a run that does not end in BENCH PASS or prints no figure fails the probe.
"""
import concurrent.futures
import os
import re
import subprocess
import sys

PROBE_TASK = r'''
  // RATE PROBE (added by scripts/rate_probe.py to a copy of the bench)
  // Every slice gets +count descriptors over +streams streams of its own. A barrier comes every
  // +every descriptors in turn over the streams, or with a chance of 1 in (+one_in + 1) on a
  // random stream; every other descriptor is a store of a random stream to a random target. The
  // fabric answers each request +dmin to +dmax cycles after taking it.
  int probe_idle;
  int probe_idle_one;
  bit probe_counting;
  initial begin
    probe_idle     = 0;
    probe_idle_one = 0;
    probe_counting = 0;
  end
  always @(posedge clk_core)
    if (probe_counting) begin
      if (!fab_req0_valid && !fab_req1_valid && dut.credit_count[0] != 0 && dut.credit_count[1] != 0)
        probe_idle++;
      if (!fab_req0_valid && dut.credit_count[0] != 0)
        probe_idle_one++;
      if (!fab_req1_valid && dut.credit_count[1] != 0)
        probe_idle_one++;
    end

  task automatic test_rate_probe();
    int          streams;
    int          every;
    int          one_in;
    int          count;
    int          dmin;
    int          dmax;
    int          window_start;
    int          window_requests;
    int          window_cycles;
    int          turn;
    int          barriers;
    int          pick;
    int          target;
    logic [15:0] stream [];
    real         figure;
    if (!$value$plusargs("streams=%d", streams)) streams = 4;
    if (!$value$plusargs("every=%d", every)) every = 0;
    if (!$value$plusargs("one_in=%d", one_in)) one_in = 0;
    if (!$value$plusargs("count=%d", count)) count = 1500;
    if (!$value$plusargs("dmin=%d", dmin)) dmin = 1;
    if (!$value$plusargs("dmax=%d", dmax)) dmax = 3;
    u_fabric.delay_min = dmin;
    u_fabric.delay_max = dmax;
    barriers = 0;
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      stream = new[streams];
      /* verilator unroll_disable */
      for (int index = 0; index < streams; index++)
        stream[index] = stream_for(slice, index, 1);
      turn = 0;
      /* verilator unroll_disable */
      for (int step = 0; step < count; step++) begin
        if (every > 0 && step % every == every - 1) begin
          push_barrier(stream[turn]);
          turn = (turn + 1) % streams;
          barriers++;
        end else if (one_in > 0 && int'($urandom_range(one_in)) == 0) begin
          pick = int'($urandom_range(streams - 1));
          push_barrier(stream[pick]);
          barriers++;
        end else begin
          pick   = int'($urandom_range(streams - 1));
          target = int'($urandom_range(TARGETS - 1));
          void'(push_store(stream[pick], target));
        end
      end
      // every stream ends with a store, so that its last barrier is seen to complete
      /* verilator unroll_disable */
      for (int index = 0; index < streams; index++) begin
        target = int'($urandom_range(TARGETS - 1));
        void'(push_store(stream[index], target));
      end
    end
    cycles(150);
    window_start    = cycle;
    window_requests = request_count[0] + request_count[1];
    window_cycles   = 0;
    probe_counting  = 1;
    while (window_cycles < 1500) begin
      bit running;
      running = 1;
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++)
        if (desc_queue[slice].size() == 0)
          running = 0;
      if (!running)
        break;
      @(posedge clk_core);
      window_cycles++;
    end
    probe_counting  = 0;
    window_requests = request_count[0] + request_count[1] - window_requests;
    if (window_cycles < 1500)
      fail($sformatf("rate probe: window only %0d cycles long", window_cycles));
    figure = real'(window_requests) / real'(window_cycles);
    $display("PROBE barriers %0d requests %0d cycles %0d idle_channel_cycles %0d both_idle %0d rate %0.3f",
             barriers, window_requests, window_cycles, probe_idle_one, probe_idle, figure);
    drain(20000, "rate probe");
  endtask

'''

RUN_ANCHOR = "  task automatic run_test(string name);"
CASE_ANCHOR = '      "workload":       test_workload();'

# name, plusargs; each runs with seeds 1 to 3
WORKLOADS = [
    ("turn_12", ["+every=12"]),
    ("one_in_16", ["+one_in=16"]),
    ("one_in_8", ["+one_in=8"]),
    ("one_in_4", ["+one_in=4"]),
]
SEEDS = [1, 2, 3]
COMMON = ["+streams=4", "+count=1500", "+dmin=1", "+dmax=3", "+period_ns=0.847"]
PROBE_LINE = re.compile(r"^PROBE barriers (\d+) requests (\d+) cycles (\d+) idle_channel_cycles (\d+) both_idle (\d+) "
                        r"rate ([0-9.]+)$")


def patch(bench, out):
    text = open(bench).read()
    for anchor in (RUN_ANCHOR, CASE_ANCHOR):
        if text.count(anchor) != 1:
            sys.exit(f"rate_probe: the bench has {text.count(anchor)} copies of {anchor.strip()!r}, 1 expected")
    text = text.replace(RUN_ANCHOR, PROBE_TASK + RUN_ANCHOR)
    text = text.replace(CASE_ANCHOR, CASE_ANCHOR + '\n      "rate_probe":     test_rate_probe();')
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text)


def one_run(binary, folder, name, args, seed):
    log = os.path.join(folder, f"rate_probe.{name}.{seed}.log")
    with open(log, "w") as handle:
        status = subprocess.call([binary, f"+verilator+seed+{seed}", "+test=rate_probe"] + COMMON + args,
                                 stdout=handle, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    figures = [PROBE_LINE.match(line) for line in lines]
    figures = [match for match in figures if match]
    passed = any(line == "BENCH PASS" for line in lines)
    if status != 0 or not passed or len(figures) != 1:
        return name, seed, None, f"{log}: exit {status}, BENCH PASS {'seen' if passed else 'missing'}, {len(figures)} figure lines"
    return name, seed, figures[0].groups(), None


def run(binary, folder):
    if not os.access(binary, os.X_OK):
        sys.exit(f"rate_probe: no bench binary at {binary}")
    jobs = int(os.environ.get("PROBE_JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda job: one_run(binary, folder, *job),
                                [(name, args, seed) for name, args in WORKLOADS for seed in SEEDS]))
    failures = [error for _, _, _, error in results if error]
    rows = ["workload\tseed\tbarriers\trequests\tcycles\tidle_channel_cycles\tboth_idle\trate"]
    for name, seed, groups, error in results:
        if groups:
            rows.append("\t".join([name, str(seed)] + list(groups)))
    table = "\n".join(rows) + "\n"
    with open(os.path.join(folder, "rate_probe.tsv"), "w") as handle:
        handle.write(table)
    sys.stdout.write(table)
    if failures:
        sys.exit("rate_probe: failed runs:\n" + "\n".join(failures))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "patch":
        patch(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "run":
        run(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
