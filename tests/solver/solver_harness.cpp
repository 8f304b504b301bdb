// Drives solver_top with the cases of make_cases.py and checks every block and status

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vsolver_top.h"
#include "verilated.h"

struct Case {
  std::string group;
  int classes[64];
  uint8_t synd[10];
  int uncorr;
  int ncorr;
  int nerase;
  int ranked;
  uint8_t values[64];
  int limit;
};

struct Tally {
  int cases = 0;
  int failed = 0;
};

static int hex_digit(char c) {
  return c <= '9' ? c - '0' : (c | 0x20) - 'a' + 10;
}

static std::vector<Case> read_cases(const char* path) {
  std::vector<Case> cases;
  std::ifstream in(path);
  std::string line;
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    std::istringstream fields(line);
    std::string classes, synd, values;
    Case c;
    fields >> c.group >> classes >> synd >> c.uncorr >> c.ncorr >> c.nerase >> c.ranked >> values;
    if (!(fields >> c.limit)) c.limit = 8;
    if (classes.size() != 64 || synd.size() != 20 || values.size() != 128) {
      fprintf(stderr, "bad case line: %s\n", line.c_str());
      exit(2);
    }
    for (int p = 0; p < 64; p++) c.classes[p] = classes[p] - '0';
    for (int j = 0; j < 10; j++) c.synd[j] = hex_digit(synd[2 * j]) * 16 + hex_digit(synd[2 * j + 1]);
    for (int p = 0; p < 64; p++) c.values[p] = hex_digit(values[2 * p]) * 16 + hex_digit(values[2 * p + 1]);
    cases.push_back(c);
  }
  return cases;
}

static void set_bits(uint32_t* words, int low, int width, uint32_t value) {
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      words[bit / 32] |= mask;
    else
      words[bit / 32] &= ~mask;
  }
}

int main(int argc, char** argv) {
  const char* path = nullptr;
  int interval = 12;
  int jitter = 0;
  int reset_at = -1;
  unsigned seed = 1;
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--interval")) interval = atoi(argv[++i]);
    else if (!strcmp(argv[i], "--jitter")) jitter = atoi(argv[++i]);
    else if (!strcmp(argv[i], "--reset-at")) reset_at = atoi(argv[++i]);
    else if (!strcmp(argv[i], "--seed")) seed = atoi(argv[++i]);
    else if (argv[i][0] != '+') path = argv[i];
  }
  if (!path) {
    fprintf(stderr, "usage: solver_harness CASES [--interval N] [--jitter N] [--reset-at CASE] [--seed N]\n");
    return 2;
  }
  std::vector<Case> cases = read_cases(path);
  if (cases.empty()) {
    fprintf(stderr, "no cases in %s\n", path);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vsolver_top>(context.get());
  std::mt19937 rnd(seed);
  std::mt19937 limit_noise(seed + 1);

  auto tick = [&]() {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  };

  top->clk = 0;
  top->rst_n = 0;
  top->scan_en = 0;
  top->synd_valid = 0;
  top->erase_limit = 8;
  top->eval();
  for (int i = 0; i < 4; i++) tick();
  top->rst_n = 1;

  const int solve_lat = top->solve_latency;
  const int stat_lat = top->stat_latency;

  // Expected events by cycle: (case, block) for blocks, case for status
  std::map<long, std::pair<int, int>> block_due;
  std::map<long, int> stat_due;
  std::map<std::string, Tally> tally;
  std::vector<bool> case_failed(cases.size(), false);
  int errors = 0;
  long cycle = 0;
  long next_issue = 8;
  size_t issued = 0;
  bool reset_done = false;
  int dropped = 0;

  auto fail = [&](int index, const char* what) {
    if (!case_failed[index]) {
      case_failed[index] = true;
      tally[cases[index].group].failed++;
    }
    if (errors++ < 10) fprintf(stderr, "cycle %ld case %d (%s): %s\n", cycle, index, cases[index].group.c_str(), what);
  };

  while (issued < cases.size() || !block_due.empty() || !stat_due.empty()) {
    // Outputs of this cycle
    auto block = block_due.find(cycle);
    if (top->err_valid) {
      if (block == block_due.end()) {
        if (errors++ < 10) fprintf(stderr, "cycle %ld: unexpected err_valid\n", cycle);
      } else {
        int index = block->second.first;
        int number = block->second.second;
        const Case& c = cases[index];
        if (top->err_block != number) fail(index, "err_block");
        if (!c.uncorr) {
          for (int i = 0; i < 16; i++) {
            uint8_t got = (top->err_value[i / 4] >> (8 * (i % 4))) & 0xFF;
            if (got != c.values[16 * number + i]) {
              char text[80];
              snprintf(text, sizeof text, "position %d value %02x, expected %02x", 16 * number + i, got, c.values[16 * number + i]);
              fail(index, text);
            }
          }
        }
      }
    } else if (block != block_due.end()) {
      fail(block->second.first, "err_valid missing");
    }
    if (block != block_due.end()) block_due.erase(block);

    auto stat = stat_due.find(cycle);
    if (top->stat_valid) {
      if (stat == stat_due.end()) {
        if (errors++ < 10) fprintf(stderr, "cycle %ld: unexpected stat_valid\n", cycle);
      } else {
        const Case& c = cases[stat->second];
        if (top->stat_uncorr != c.uncorr) fail(stat->second, "stat_uncorr");
        if (top->stat_ncorr != c.ncorr) fail(stat->second, "stat_ncorr");
        if (top->stat_nerase != c.nerase) fail(stat->second, "stat_nerase");
        if (top->stat_ranked != c.ranked) fail(stat->second, "stat_ranked");
      }
    } else if (stat != stat_due.end()) {
      fail(stat->second, "stat_valid missing");
    }
    if (stat != stat_due.end()) stat_due.erase(stat);

    // Reset in mid-traffic: what is in flight is dropped, and nothing may come out of it
    if (!reset_done && reset_at >= 0 && issued == (size_t)reset_at && cycle == next_issue - 5) {
      top->rst_n = 0;
      top->synd_valid = 0;
      tick();
      tick();
      top->rst_n = 1;
      cycle += 2;
      for (auto& due : stat_due) {
        tally[cases[due.second].group].cases--;
        dropped++;
      }
      block_due.clear();
      stat_due.clear();
      reset_done = true;
      next_issue = cycle + 1;
      continue;
    }

    // Inputs of this cycle; the buses and the erase limit carry noise when synd_valid is low
    bool issue = issued < cases.size() && cycle == next_issue;
    int limit = limit_noise() % 11;
    uint32_t synd_words[3] = {rnd(), rnd(), rnd()};
    uint32_t class_words[6] = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
    if (issue) {
      const Case& c = cases[issued];
      for (int j = 0; j < 10; j++) set_bits(synd_words, 8 * j, 8, c.synd[j]);
      synd_words[2] &= 0xFFFF;
      for (int p = 0; p < 64; p++) set_bits(class_words, 3 * p, 3, c.classes[p]);
      limit = c.limit;
      for (int b = 0; b < 4; b++) block_due[cycle + solve_lat + 2 * b] = {(int)issued, b};
      stat_due[cycle + stat_lat] = (int)issued;
      tally[c.group].cases++;
      issued++;
      next_issue = cycle + interval + (jitter ? (int)(rnd() % (jitter + 1)) : 0);
    }
    top->synd_valid = issue;
    top->erase_limit = limit;
    for (int i = 0; i < 3; i++) top->synd[i] = synd_words[i];
    for (int i = 0; i < 6; i++) top->cls[i] = class_words[i];
    tick();
    cycle++;
    if (cycle > 100000000) {
      fprintf(stderr, "watchdog\n");
      return 1;
    }
  }

  int total = 0;
  int failed = 0;
  for (auto& entry : tally) {
    printf("  %-20s %5d cases, %d failed\n", entry.first.c_str(), entry.second.cases, entry.second.failed);
    total += entry.second.cases;
    failed += entry.second.failed;
  }
  printf("SOLVE_LAT %d STAT_LAT %d interval %d+%d: %d cases, %d failed, %d dropped by the reset, %ld cycles\n",
         solve_lat, stat_lat, interval, jitter, total, failed, dropped, cycle);
  top->final();
  if (failed || errors) {
    printf("SOLVER FAIL\n");
    return 1;
  }
  printf("SOLVER PASS\n");
  return 0;
}
