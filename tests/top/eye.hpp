// =============================================================================
// eye.hpp    Error-free windows of an eye scan
// =============================================================================

#pragma once

#include <string>
#include <vector>

namespace tb {

struct TapWindow {
    unsigned first = 0;
    unsigned length = 0;
    double centre = 0.0;
};

// Every widest run of clean taps. When some tap is bad, the runs at the top
// and at the bottom of the range are joined across the wrap into one window,
// as the trainer joins them, and its centre is taken modulo the tap count.
std::vector<TapWindow> widest_windows(const std::vector<bool>& clean);

// Distance between two taps with the wrap of the range
double tap_distance(double a, double b, unsigned taps);

// Taps of one kind as ranges, "0-99, 111-127"
std::string tap_ranges(const std::vector<bool>& clean, bool kind);

std::string window_text(const TapWindow& window, unsigned taps);

}  // namespace tb
