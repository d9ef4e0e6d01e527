#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>

#include "Vrecip_harness.h"
#include "verilated.h"

static const int LATENCY = 25;    // cycles from p to ip, 5 steps of FMA_STAGES
static const int SHOWN = 10;

int main(int argc, char **argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s FIRST LAST [show] (hex bit patterns of p)\n", argv[0]);
    return 2;
  }
  uint64_t first = std::strtoull(argv[1], nullptr, 16);
  uint64_t last = std::strtoull(argv[2], nullptr, 16);
  bool show = argc > 3 && std::strcmp(argv[3], "show") == 0;
  if (first > last || last > 0xFFFFFFFFull) {
    std::fprintf(stderr, "recip_check: bad range %s %s\n", argv[1], argv[2]);
    return 2;
  }

  VerilatedContext context;
  Vrecip_harness harness(&context);
  harness.clk = 0;
  harness.p = 0;
  harness.eval();

  uint64_t inputs = last - first + 1;
  uint64_t checked = 0;
  uint64_t seeds_differ = 0;
  uint64_t results_differ = 0;
  uint64_t cycles = inputs + LATENCY;
  for (uint64_t cycle = 0; cycle < cycles; cycle++) {
    harness.p = static_cast<uint32_t>(cycle < inputs ? first + cycle : first);
    harness.clk = 1;
    harness.eval();
    harness.clk = 0;
    harness.eval();

    // Outputs after this edge belong to the p applied LATENCY - 1 cycles earlier.
    if (cycle + 1 < LATENCY || cycle + 1 - LATENCY >= inputs) {
      continue;
    }
    uint32_t expected_p = static_cast<uint32_t>(first + cycle + 1 - LATENCY);
    if (harness.p_out != expected_p) {
      std::printf("RECIP FAIL: pipeline out of step, p_out %08x for p %08x\n", harness.p_out, expected_p);
      return 1;
    }
    checked++;
    if (show) {
      std::printf("p %08x seed %08x ip %08x\n", expected_p, harness.seed_gold, harness.ip_gold);
    }
    if (harness.seed_gold != harness.seed_mutant) {
      seeds_differ++;
    }
    if (harness.ip_gold != harness.ip_mutant) {
      if (results_differ < SHOWN) {
        std::printf("differ: p %08x seed %08x / %08x ip %08x / %08x\n", expected_p, harness.seed_gold,
                    harness.seed_mutant, harness.ip_gold, harness.ip_mutant);
      }
      results_differ++;
    }
  }

  std::printf("range %08" PRIx64 " to %08" PRIx64 ": %" PRIu64 " inputs checked, %" PRIu64
              " seeds differ, %" PRIu64 " reciprocals differ\n",
              first, last, checked, seeds_differ, results_differ);
  if (checked != inputs) {
    std::printf("RECIP FAIL: %" PRIu64 " of %" PRIu64 " inputs checked\n", checked, inputs);
    return 1;
  }
  std::printf(results_differ == 0 ? "RECIP PASS\n" : "RECIP FAIL\n");
  return results_differ == 0 ? 0 : 1;
}
