// Net activity counter

#include "verilated.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

namespace {

struct Window {
    double start;
    double end;
    std::vector<uint64_t> toggles;
    std::vector<double> high;
};

struct Word {
    uint64_t settled = 0;
    uint64_t latest = 0;
    uint64_t time = 0;
    double since[64] = {};
};

std::vector<Word> words;
std::vector<Window> windows;
std::string output;
bool configured = false;

std::string plusarg(const char* name) {
    const std::string prefix = std::string(name) + "=";
    const std::string found = Verilated::commandArgsPlusMatch(prefix.c_str());
    return found.empty() ? found : found.substr(prefix.size() + 1);
}

double nanoseconds(uint64_t time) {
    return time * std::pow(10.0, 9 + Verilated::threadContextp()->timeprecision());
}

// Read the windows as +activity_windows=START:END,START:END in ns
void configure() {
    configured = true;
    output = plusarg("activity_out");
    std::string list = plusarg("activity_windows");
    while (!list.empty()) {
        const size_t comma = list.find(',');
        const std::string item = list.substr(0, comma);
        Window window;
        if (std::sscanf(item.c_str(), "%lf:%lf", &window.start, &window.end) != 2 || window.end <= window.start) {
            std::fprintf(stderr, "activity: bad window '%s'\n", item.c_str());
            std::exit(2);
        }
        windows.push_back(window);
        list = comma == std::string::npos ? "" : list.substr(comma + 1);
    }
}

// Count the bits that changed in the last instant, and the high time up to it
void settle(Word& word, size_t index) {
    const double now = nanoseconds(word.time);
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        const size_t net = index * 64 + bit;
        for (Window& window : windows) {
            if (now > window.start && now <= window.end) window.toggles[net]++;
            if (word.settled >> bit & 1) {
                const double from = std::max(word.since[bit], window.start);
                const double to = std::min(now, window.end);
                if (to > from) window.high[net] += to - from;
            }
        }
        word.since[bit] = now;
    }
    word.settled = word.latest;
}

}  // namespace

extern "C" void activity_sample(int index, unsigned long long value) {
    if (!configured) configure();
    if (windows.empty()) return;
    if (static_cast<size_t>(index) >= words.size()) {
        words.resize(index + 1);
        for (Window& window : windows) {
            window.toggles.resize(words.size() * 64);
            window.high.resize(words.size() * 64);
        }
    }
    Word& word = words[index];
    const uint64_t time = Verilated::threadContextp()->time();
    if (time != word.time) {
        settle(word, index);
        word.time = time;
    }
    word.latest = value;
}

extern "C" void activity_finish() {
    if (!configured) configure();
    if (windows.empty()) return;
    const double now = nanoseconds(Verilated::threadContextp()->time());

    // Close every word and add the high time that runs to the end of each window
    for (size_t index = 0; index < words.size(); index++) {
        Word& word = words[index];
        settle(word, index);
        for (int bit = 0; bit < 64; bit++) {
            if (!(word.settled >> bit & 1)) continue;
            for (Window& window : windows) {
                const double from = std::max(word.since[bit], window.start);
                const double to = std::min(now, window.end);
                if (to > from) window.high[index * 64 + bit] += to - from;
            }
        }
    }

    FILE* file = std::fopen(output.c_str(), "w");
    if (!file) {
        std::fprintf(stderr, "activity: cannot write '%s'\n", output.c_str());
        std::exit(2);
    }
    std::fprintf(file, "windows %zu end %.3f\n", windows.size(), now);
    for (const Window& window : windows) std::fprintf(file, "window %.3f %.3f\n", window.start, window.end);
    for (size_t net = 0; net < words.size() * 64; net++) {
        for (const Window& window : windows) std::fprintf(file, "%llu %.3f ", (unsigned long long)window.toggles[net], window.high[net]);
        std::fprintf(file, "\n");
    }
    std::fclose(file);
}
