// rse_fadd against the host's binary32 add (SSE, round to nearest even, no
// flush to zero) and against the numpy sums in tests/cases/fadd_corners.hex.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vrse_fadd.h"
#include "verilated.h"

namespace {

struct Vector {
  uint32_t a;
  uint32_t b;
  uint32_t expected;
  uint32_t tag;
};

uint32_t reference(uint32_t a, uint32_t b) {
  float x;
  float y;
  std::memcpy(&x, &a, 4);
  std::memcpy(&y, &b, 4);
  volatile float sum = x + y;
  float result = sum;
  if (result != result) {
    return 0x7FC00000u;
  }
  uint32_t bits;
  std::memcpy(&bits, &result, 4);
  return bits;
}

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed) {
    dut_.clk = 0;
    dut_.rst = 1;
    dut_.enable = 0;
    dut_.in_valid = 0;
    for (int i = 0; i < 4; i++) {
      cycle();
    }
    dut_.rst = 0;
  }

  void push(uint32_t a, uint32_t b, uint32_t expected) {
    Vector vector{a, b, expected, next_tag_++};
    // random stalls and gaps
    while (true) {
      dut_.enable = (random_() % 8) != 0;
      bool send = (random_() % 16) != 0;
      dut_.in_valid = send;
      dut_.in_a = send ? a : static_cast<uint32_t>(random_());
      dut_.in_b = send ? b : static_cast<uint32_t>(random_());
      dut_.in_tag = send ? vector.tag : 0xFFFFFFFFu;
      bool taken = send && dut_.enable;
      cycle();
      if (taken) {
        pending_.push_back(vector);
        return;
      }
    }
  }

  void drain() {
    dut_.in_valid = 0;
    for (int i = 0; i < 64 && !pending_.empty(); i++) {
      dut_.enable = (random_() % 4) != 0;
      cycle();
    }
    if (!pending_.empty()) {
      report("pipeline did not drain", pending_.front(), 0);
    }
  }

  // a reset in mid-stream empties the pipeline
  void reset_pulse() {
    dut_.in_valid = 1;
    dut_.enable = 1;
    dut_.rst = 1;
    cycle();
    dut_.rst = 0;
    pending_.clear();
    if (dut_.out_valid || dut_.out_sum != 0 || dut_.out_tag != 0) {
      errors_++;
      std::printf("FAIL reset left out_valid %d out_sum %08x\n", dut_.out_valid, dut_.out_sum);
    }
    dut_.in_valid = 0;
    for (int i = 0; i < 3; i++) {
      dut_.enable = 1;
      cycle();
      if (dut_.out_valid) {
        errors_++;
        std::printf("FAIL valid output after reset\n");
      }
    }
  }

  uint64_t checked() const { return checked_; }
  uint64_t errors() const { return errors_; }

 private:
  void cycle() {
    bool advance = dut_.enable && !dut_.rst;
    dut_.clk = 1;
    dut_.eval();
    dut_.clk = 0;
    dut_.eval();
    if (advance && dut_.out_valid) {
      check();
    }
  }

  void check() {
    if (pending_.empty()) {
      report("output without input", Vector{0, 0, 0, dut_.out_tag}, dut_.out_sum);
      return;
    }
    Vector expected = pending_.front();
    pending_.pop_front();
    checked_++;
    if (dut_.out_tag != expected.tag || dut_.out_sum != expected.expected) {
      report("mismatch", expected, dut_.out_sum);
    }
  }

  void report(const char* what, const Vector& vector, uint32_t got) {
    errors_++;
    if (errors_ <= 20) {
      std::printf("FAIL %s: a %08x b %08x expected %08x got %08x tag %u/%u\n", what, vector.a,
                  vector.b, vector.expected, got, vector.tag, dut_.out_tag);
    }
  }

  Vrse_fadd dut_;
  std::mt19937_64 random_;
  std::deque<Vector> pending_;
  uint32_t next_tag_ = 0;
  uint64_t checked_ = 0;
  uint64_t errors_ = 0;
};

uint32_t compose(uint32_t sign, uint32_t exponent, uint32_t fraction) {
  return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string cases = "tests/cases/fadd_corners.hex";
  uint64_t random_count = 4000000;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+cases=", 0) == 0) cases = arg.substr(7);
    if (arg.rfind("+random=", 0) == 0) random_count = std::strtoull(arg.c_str() + 8, nullptr, 10);
    if (arg.rfind("+seed=", 0) == 0) seed = std::strtoull(arg.c_str() + 6, nullptr, 10);
  }

  Bench bench(seed);
  std::mt19937_64 random(seed * 7919 + 13);
  uint64_t table_mismatch = 0;

  // directed vectors from the numpy generator
  std::ifstream file(cases);
  if (!file) {
    std::printf("FAIL cannot read %s\n", cases.c_str());
    return 1;
  }
  uint64_t directed = 0;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    uint32_t a;
    uint32_t b;
    uint32_t expected;
    if (!(fields >> std::hex >> a >> b >> expected)) {
      std::printf("FAIL unparsed line: %s\n", line.c_str());
      return 1;
    }
    if (reference(a, b) != expected) {
      table_mismatch++;
      std::printf("FAIL table and host disagree: %s\n", line.c_str());
    }
    bench.push(a, b, expected);
    directed++;
  }
  if (directed == 0) {
    std::printf("FAIL no vectors in %s\n", cases.c_str());
    return 1;
  }

  // every pair from a grid of exponents and fractions, all signs
  const uint32_t exponents[] = {0,   1,   2,   3,   4,   23,  24,  25,  26,  27,  28,  29,  30, 100,
                                126, 127, 128, 129, 200, 226, 227, 228, 252, 253, 254, 255};
  const uint32_t fractions[] = {0,        1,        2,        3,        7,        0x400000,
                                0x7FFFFF, 0x7FFFFE, 0x7FFFFD, 0x400001, 0x3FFFFF, 0x000FFF,
                                0x555555, 0x2AAAAA, 0x100000, 0x7FFF00};
  std::vector<uint32_t> grid;
  for (uint32_t sign = 0; sign < 2; sign++) {
    for (uint32_t exponent : exponents) {
      for (uint32_t fraction : fractions) {
        grid.push_back(compose(sign, exponent, fraction));
      }
    }
  }
  uint64_t grid_count = 0;
  for (uint32_t a : grid) {
    for (uint32_t b : grid) {
      bench.push(a, b, reference(a, b));
      grid_count++;
    }
  }

  // every exponent against every distance up to 40, random fractions
  uint64_t distance_count = 0;
  for (int exponent = 0; exponent < 255; exponent++) {
    for (int distance = -40; distance <= 40; distance++) {
      int other = exponent + distance;
      if (other < 0 || other > 254) continue;
      for (int k = 0; k < 4; k++) {
        uint32_t a = compose(random() & 1, exponent, random());
        uint32_t b = compose(random() & 1, other, random());
        bench.push(a, b, reference(a, b));
        distance_count++;
      }
    }
  }

  // near cancellation: b is -a moved by a few units in the last place
  uint64_t cancel_count = 0;
  for (int k = 0; k < 400000; k++) {
    uint32_t a = compose(random() & 1, random() % 255, random());
    int32_t step = static_cast<int32_t>(random() % 65) - 32;
    uint32_t b = (a ^ 0x80000000u) + static_cast<uint32_t>(step);
    if (((b >> 23) & 0xFF) == 0xFF) continue;
    bench.push(a, b, reference(a, b));
    cancel_count++;
  }

  // random bit patterns, then random values with close exponents
  uint64_t random_done = 0;
  for (uint64_t k = 0; k < random_count; k++) {
    uint32_t a = static_cast<uint32_t>(random());
    uint32_t b;
    if (k & 1) {
      int exponent = static_cast<int>((a >> 23) & 0xFF) + static_cast<int>(random() % 9) - 4;
      exponent = exponent < 0 ? 0 : (exponent > 255 ? 255 : exponent);
      b = compose(random() & 1, exponent, random());
    } else {
      b = static_cast<uint32_t>(random());
    }
    bench.push(a, b, reference(a, b));
    random_done++;
    if (k == random_count / 2) {
      bench.drain();
      bench.reset_pulse();
    }
  }
  bench.drain();

  std::printf("directed %llu, grid %llu, distance %llu, cancellation %llu, random %llu\n",
              (unsigned long long)directed, (unsigned long long)grid_count,
              (unsigned long long)distance_count, (unsigned long long)cancel_count,
              (unsigned long long)random_done);
  std::printf("checked %llu results, %llu errors, %llu table disagreements\n",
              (unsigned long long)bench.checked(), (unsigned long long)bench.errors(),
              (unsigned long long)table_mismatch);
  bool pass = bench.errors() == 0 && table_mismatch == 0;
  std::printf(pass ? "FADD PASS\n" : "FADD FAIL\n");
  return pass ? 0 : 1;
}
