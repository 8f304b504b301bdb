// Compares rsd_gf_mul and rsd_gf_inv with log and exponent tables for every input

#include <cstdio>
#include <memory>

#include "Vgf_check.h"
#include "verilated.h"

int main(int argc, char** argv) {
  int exp_table[510];
  int log_table[256] = {0};
  int value = 1;
  for (int i = 0; i < 255; i++) {
    exp_table[i] = exp_table[i + 255] = value;
    log_table[value] = i;
    value <<= 1;
    if (value & 0x100) value ^= 0x11D;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vgf_check>(context.get());
  int failed = 0;
  for (int a = 0; a < 256; a++) {
    for (int b = 0; b < 256; b++) {
      top->a = a;
      top->b = b;
      top->eval();
      int product = (a && b) ? exp_table[log_table[a] + log_table[b]] : 0;
      if (top->product != product) failed++;
    }
    int inverse = a ? exp_table[255 - log_table[a]] : 0;
    if (top->inverse != inverse) failed++;
  }
  printf("GF check: 65536 products and 256 inverses, %d wrong\n", failed);
  printf(failed ? "GF FAIL\n" : "GF PASS\n");
  return failed ? 1 : 0;
}
