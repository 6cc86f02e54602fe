// One share of the (I, Q) plane through both CORDICs, compared at the ports
#include "Vcordic_pair.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

namespace {

struct Beat {
  int i;
  int q;
};

constexpr int HISTORY = 64;

// A ping start on every beat restarts the row count at 0, so the phase of
// every beat is wanted and can be compared.
constexpr unsigned BEAT_CONTROL = 0x07;

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: %s SHARE SHARES\n", argv[0]);
    return 2;
  }
  const int share = std::atoi(argv[1]);
  const int shares = std::atoi(argv[2]);
  if (shares <= 0 || 65536 % shares != 0 || share < 0 || share >= shares) {
    std::fprintf(stderr, "share %s of %s is not a share of 65536 I values\n", argv[1], argv[2]);
    return 2;
  }

  const int i_count = 65536 / shares;
  const int i_first = -32768 + share * i_count;
  const uint64_t expected = static_cast<uint64_t>(i_count) * 65536;

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vcordic_pair>(context.get());

  Beat sent[HISTORY];
  uint64_t sent_count = 0;
  uint64_t compared = 0;
  uint64_t corner = 0;
  bool failed = false;

  // Inputs are applied while the clock is low, and the low phase is
  // evaluated before the rising edge so that the clock gates' latches see
  // the new enables.
  auto clock = [&]() {
    top->eval();
    top->clk = 1;
    top->eval();
  };

  auto check = [&]() {
    if (top->new_out_control != top->old_out_control || top->new_early_control != top->old_early_control) {
      std::printf("share %d: control differs after %llu beats: out %02x against %02x, early %02x against %02x\n",
                  share, static_cast<unsigned long long>(compared), top->new_out_control, top->old_out_control,
                  top->new_early_control, top->old_early_control);
      failed = true;
      return;
    }
    if (!(top->new_out_control & 1)) {
      return;
    }

    const Beat beat = sent[compared % HISTORY];
    if (!top->new_phase_wanted) {
      std::printf("share %d: beat I = %d, Q = %d is not marked phase wanted\n", share, beat.i, beat.q);
      failed = true;
    } else if (top->new_magnitude != top->old_magnitude || top->new_phase != top->old_phase) {
      std::printf("share %d: I = %d, Q = %d gives magnitude %lu and phase %lu, release 1.1 %lu and %lu\n",
                  share, beat.i, beat.q, static_cast<unsigned long>(top->new_magnitude),
                  static_cast<unsigned long>(top->new_phase), static_cast<unsigned long>(top->old_magnitude),
                  static_cast<unsigned long>(top->old_phase));
      failed = true;
    }
    if (beat.i < 0 && beat.q == -32768) {
      corner++;
    }
    compared++;
  };

  // Reset
  top->clk = 0;
  top->reset = 1;
  top->in_control = 0;
  top->in_i = 0;
  top->in_q = 0;
  for (int n = 0; n < 4; n++) {
    clock();
    top->clk = 0;
  }
  top->reset = 0;

  // Every beat of the share
  for (int i = i_first; i < i_first + i_count && !failed; i++) {
    for (int q = -32768; q < 32768 && !failed; q++) {
      sent[sent_count % HISTORY] = Beat{i, q};
      sent_count++;
      top->in_control = BEAT_CONTROL | ((sent_count & 3) << 3);
      top->in_i = static_cast<uint16_t>(i);
      top->in_q = static_cast<uint16_t>(q);
      clock();
      check();
      top->clk = 0;
    }
    if ((i - i_first + 1) % (i_count / 8) == 0) {
      std::printf("share %d: %d of %d I values, %llu beats compared\n", share, i - i_first + 1, i_count,
                  static_cast<unsigned long long>(compared));
      std::fflush(stdout);
    }
  }

  // Drain the pipeline
  top->in_control = 0;
  for (int n = 0; n < HISTORY && !failed; n++) {
    clock();
    check();
    top->clk = 0;
  }

  top->final();
  if (failed) {
    std::printf("share %d: FAIL\n", share);
    return 1;
  }
  if (compared != expected) {
    std::printf("share %d: FAIL, %llu beats compared where %llu were sent\n", share,
                static_cast<unsigned long long>(compared), static_cast<unsigned long long>(expected));
    return 1;
  }
  std::printf("share %d: PASS, %llu beats, %llu of them with I < 0 and Q = -32768\n", share,
              static_cast<unsigned long long>(compared), static_cast<unsigned long long>(corner));
  return 0;
}
