// ============================================================================
// activity_counter.cpp : net toggles and high time within a window
// ============================================================================

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "verilated.h"

namespace {

struct Word {
  uint64_t settled = 0;
  uint64_t latest = 0;
  uint64_t time = 0;
  bool seen = false;
  double since[64] = {};
  double high[64] = {};
  uint64_t toggles[64] = {};
};

struct Scope {
  std::string path;
  int base;
  int words;
};

std::vector<Word> words;
std::vector<Scope> scopes;

std::string plusarg(const char* name) {
  const std::string found = Verilated::commandArgsPlusMatch(name);
  const std::string prefix = std::string("+") + name;
  return found.size() > prefix.size() ? found.substr(prefix.size()) : std::string();
}

double window_from() {
  static const double from = plusarg("activity_from_ns=").empty()
                               ? INFINITY : std::atof(plusarg("activity_from_ns=").c_str());
  return from;
}

double window_to() {
  static const double to = plusarg("activity_to_ns=").empty()
                             ? INFINITY : std::atof(plusarg("activity_to_ns=").c_str());
  return to;
}

double nanoseconds(uint64_t time) {
  static const double per_ns = std::pow(10.0, -9 - Verilated::threadContextp()->timeprecision());
  return time / per_ns;
}

// A value is settled once simulation time moves on, so that steps of one
// time slot count as no transition. Only settled changes inside the window
// count, and high time is clipped to the window.
void settle(Word& word, double now) {
  const double from = window_from();
  const double to = window_to();
  const double at = std::min(std::max(now, from), to);
  for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
    const int bit = __builtin_ctzll(changed);
    if (now > from && now <= to) word.toggles[bit]++;
    if (word.settled >> bit & 1) word.high[bit] += at - word.since[bit];
    word.since[bit] = at;
  }
  word.settled = word.latest;
}

}  // namespace

extern "C" int activity_register(const char* path, int count) {
  const int base = static_cast<int>(words.size());
  scopes.push_back({path, base, count});
  words.resize(words.size() + count);
  for (int index = base; index < base + count; index++) {
    const double from = std::isinf(window_from()) ? 0.0 : window_from();
    for (double& since : words[index].since) since = from;
  }
  return base;
}

extern "C" void activity_sample(int index, unsigned long long value) {
  Word& word = words.at(index);
  const uint64_t now = Verilated::threadContextp()->time();
  if (!word.seen) {
    word.seen = true;
    word.settled = word.latest = value;
    word.time = now;
    return;
  }
  if (value == word.latest) return;
  if (now != word.time) settle(word, nanoseconds(word.time));
  word.latest = value;
  word.time = now;
}

extern "C" void activity_write() {
  const std::string path = plusarg("activity=");
  if (path.empty()) return;
  const double end = nanoseconds(Verilated::threadContextp()->time());
  const double from = window_from();
  const double to = std::min(window_to(), end);
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) return;
  std::fprintf(file, "window %.3f %.3f\n", from, to);
  for (const Scope& scope : scopes) std::fprintf(file, "scope %s %d %d\n", scope.path.c_str(), scope.base, scope.words);
  for (size_t index = 0; index < words.size(); index++) {
    Word& word = words[index];
    settle(word, nanoseconds(word.time));
    for (int bit = 0; bit < 64; bit++) {
      if (word.settled >> bit & 1) word.high[bit] += to - std::min(std::max(word.since[bit], from), to);
    }
    std::fprintf(file, "word %zu", index);
    for (int bit = 0; bit < 64; bit++) std::fprintf(file, " %llu", static_cast<unsigned long long>(word.toggles[bit]));
    for (int bit = 0; bit < 64; bit++) std::fprintf(file, " %.3f", word.high[bit]);
    std::fprintf(file, "\n");
  }
  std::fprintf(file, "end\n");
  std::fclose(file);
}
