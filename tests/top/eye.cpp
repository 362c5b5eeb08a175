// =============================================================================
// eye.cpp    Error-free windows of an eye scan
// =============================================================================

#include "eye.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

std::vector<TapWindow> widest_windows(const std::vector<bool>& clean)
{
    const unsigned taps = static_cast<unsigned>(clean.size());
    auto window = [taps](unsigned first, unsigned length) {
        TapWindow w{first, length, 0.0};
        w.centre = std::fmod(first + (length - 1) / 2.0, taps);
        return w;
    };

    // linear runs
    std::vector<TapWindow> runs;
    for (unsigned tap = 0; tap < taps;) {
        if (!clean[tap]) {
            ++tap;
            continue;
        }
        const unsigned first = tap;
        while (tap < taps && clean[tap])
            ++tap;
        runs.push_back(window(first, tap - first));
    }
    if (runs.empty())
        return {};

    // top and bottom runs joined across the wrap
    const bool split = runs.size() > 1 && runs.front().first == 0 &&
                       runs.back().first + runs.back().length == taps;
    if (split) {
        const TapWindow joined = window(runs.back().first, runs.back().length + runs.front().length);
        runs.erase(runs.begin());
        runs.pop_back();
        runs.push_back(joined);
    }

    unsigned widest = 0;
    for (const TapWindow& w : runs)
        widest = std::max(widest, w.length);
    std::vector<TapWindow> found;
    for (const TapWindow& w : runs)
        if (w.length == widest)
            found.push_back(w);
    return found;
}

double tap_distance(double a, double b, unsigned taps)
{
    const double d = std::fabs(a - b);
    return std::min(d, taps - d);
}

std::string tap_ranges(const std::vector<bool>& clean, bool kind)
{
    std::string text;
    const unsigned taps = static_cast<unsigned>(clean.size());
    for (unsigned tap = 0; tap < taps;) {
        if (clean[tap] != kind) {
            ++tap;
            continue;
        }
        const unsigned first = tap;
        while (tap < taps && clean[tap] == kind)
            ++tap;
        text += (text.empty() ? "" : ", ") + std::to_string(first);
        if (tap - 1 > first)
            text += "-" + std::to_string(tap - 1);
    }
    return text.empty() ? "none" : text;
}

std::string window_text(const TapWindow& window, unsigned taps)
{
    const unsigned last = (window.first + window.length - 1) % taps;
    char buffer[96];
    std::snprintf(buffer, sizeof buffer, "taps %u to %u%s, %u wide, centre %.1f", window.first, last,
                  last < window.first ? " across the wrap" : "", window.length, window.centre);
    return buffer;
}

}  // namespace tb
