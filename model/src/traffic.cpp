// =============================================================================
// traffic.cpp    Reference and stress traffic generator
// =============================================================================

#include "hubmodel/traffic.hpp"

#include <algorithm>
#include <cmath>

namespace hubmodel {

namespace {

// Cluster size distribution in percent, cumulative
const unsigned kSizeCumulative[9] = {25, 50, 65, 77, 85, 91, 95, 98, 100};

constexpr unsigned kBoundaryEvery    = 10;
constexpr unsigned kBurstTracks      = 17;
constexpr unsigned kDenseClusters    = 10;
constexpr unsigned kHighMultPeriod   = 20;
constexpr unsigned kDensePeriod      = 16;

int round_half_up(double value)
{
    return static_cast<int>(std::floor(value + 0.5));
}

bool inside(int column, int row)
{
    return column >= 0 && column < static_cast<int>(kColumns) && row >= 0 && row < static_cast<int>(kRows);
}

void normalise(std::vector<uint32_t>& plane)
{
    std::sort(plane.begin(), plane.end());
    plane.erase(std::unique(plane.begin(), plane.end()), plane.end());
}

}  // namespace

const char* profile_name(Profile profile)
{
    switch (profile) {
    case Profile::reference:         return "reference";
    case Profile::high_multiplicity: return "high-multiplicity";
    case Profile::dense:             return "dense";
    case Profile::one_hit:           return "one-hit";
    }
    return "unknown";
}

bool parse_profile(const std::string& text, Profile& profile)
{
    for (Profile p : {Profile::reference, Profile::high_multiplicity, Profile::dense, Profile::one_hit}) {
        if (text == profile_name(p)) {
            profile = p;
            return true;
        }
    }
    return false;
}

TrafficGenerator::TrafficGenerator(const TrafficConfig& config)
    : config_(config), rng_(config.seed)
{
    if (config_.burst_period == 0)
        config_.burst_period = config_.profile == Profile::dense ? kDensePeriod : kHighMultPeriod;
}

unsigned TrafficGenerator::cluster_size()
{
    const uint64_t draw = rng_.below(100);
    unsigned size = 1;
    while (draw >= kSizeCumulative[size - 1])
        ++size;
    return size;
}

void TrafficGenerator::grow_cluster(std::vector<uint32_t>& plane, unsigned column, unsigned row, unsigned size)
{
    std::vector<uint32_t> cluster{plane_address(column, row)};
    std::vector<uint32_t> free;
    while (cluster.size() < size) {
        free.clear();
        for (uint32_t pixel : cluster) {
            for (int dc = -1; dc <= 1; ++dc) {
                for (int dr = -1; dr <= 1; ++dr) {
                    const int c = static_cast<int>(column_of(pixel)) + dc;
                    const int r = static_cast<int>(row_of(pixel)) + dr;
                    if ((dc || dr) && inside(c, r))
                        free.push_back(plane_address(c, r));
                }
            }
        }
        std::sort(free.begin(), free.end());
        free.erase(std::unique(free.begin(), free.end()), free.end());
        free.erase(std::remove_if(free.begin(), free.end(),
                                  [&cluster](uint32_t a) {
                                      return std::find(cluster.begin(), cluster.end(), a) != cluster.end();
                                  }),
                   free.end());
        if (free.empty())
            break;
        cluster.push_back(free[rng_.below(free.size())]);
    }
    plane.insert(plane.end(), cluster.begin(), cluster.end());
}

void TrafficGenerator::add_block(std::vector<uint32_t>& plane, int column, int row)
{
    for (int dc = -1; dc <= 1; ++dc)
        for (int dr = -1; dr <= 1; ++dr)
            if (inside(column + dc, row + dr))
                plane.push_back(plane_address(column + dc, row + dr));
}

void TrafficGenerator::add_track(Crossing& crossing, bool block)
{
    // Entry point and slopes
    const uint64_t index = track_count_++;
    double column;
    double column_slope;
    if (!block && index % kBoundaryEvery == kBoundaryEvery - 1) {
        const unsigned boundary = 256 * (1 + static_cast<unsigned>((index / kBoundaryEvery) % 3));
        column = boundary - 1 + static_cast<double>(rng_.below(2));
        column_slope = 0.0;
    } else {
        column = static_cast<double>(rng_.below(kColumns));
        column_slope = rng_.uniform(-2.0, 2.0);
    }
    const double row = static_cast<double>(rng_.below(kRows));
    const double row_slope = rng_.uniform(-2.0, 2.0);

    // One cluster per plane crossed inside the sensor
    for (unsigned p = 0; p < kPlanes; ++p) {
        const int c = round_half_up(column + p * column_slope);
        const int r = round_half_up(row + p * row_slope);
        if (!inside(c, r))
            continue;
        if (block)
            add_block(crossing.planes[p], c, r);
        else
            grow_cluster(crossing.planes[p], c, r, cluster_size());
    }
}

Crossing TrafficGenerator::next()
{
    Crossing crossing;
    crossing.number = crossing_++;
    crossing.calibration = config_.calibration_period && crossing.number % config_.calibration_period == 0;

    switch (config_.profile) {
    case Profile::reference: {
        crossing.tracks = rng_.poisson(config_.mu);
        for (unsigned t = 0; t < crossing.tracks; ++t)
            add_track(crossing, false);
        const double pixels = static_cast<double>(kColumns) * kRows;
        for (auto& plane : crossing.planes) {
            const unsigned noise = rng_.poisson(config_.noise_probability * pixels);
            for (unsigned n = 0; n < noise; ++n)
                plane.push_back(static_cast<uint32_t>(rng_.below(kColumns * kRows)));
        }
        break;
    }
    case Profile::high_multiplicity:
        if (crossing.number % config_.burst_period == 0) {
            crossing.tracks = kBurstTracks;
            for (unsigned t = 0; t < kBurstTracks; ++t)
                add_track(crossing, true);
        }
        break;
    case Profile::dense:
        if (crossing.number % config_.burst_period == 0) {
            for (auto& plane : crossing.planes) {
                for (unsigned n = 0; n < kDenseClusters; ++n) {
                    const int c = static_cast<int>(rng_.below(kColumns));
                    const int r = static_cast<int>(rng_.below(kRows));
                    add_block(plane, c, r);
                }
            }
        }
        break;
    case Profile::one_hit: {
        // Crossing c is counted from the generator's first crossing, not
        // from the event ID, so the pattern starts with the traffic.
        const uint64_t c = crossing.number;
        const unsigned link = static_cast<unsigned>(c % kLinks);
        if (link < kOneHitLinks) {
            const unsigned column = (link % kRegions) * 256 + static_cast<unsigned>(c % 256);
            crossing.planes[link / kRegions].push_back(plane_address(column, static_cast<unsigned>(c % kRows)));
        }
        break;
    }
    }

    for (auto& plane : crossing.planes)
        normalise(plane);
    return crossing;
}

std::vector<uint32_t> region_hits(const std::vector<uint32_t>& plane, unsigned region)
{
    std::vector<uint32_t> hits;
    for (uint32_t address : plane)
        if (region_of(address) == region)
            hits.push_back(region_address(address));
    return hits;
}

}  // namespace hubmodel
